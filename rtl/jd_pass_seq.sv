// ============================================================================
// jd_pass_seq.sv    Slot, pass and group sequencer
// ============================================================================

module jd_pass_seq #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,

    // Front end
    input  logic                  tap_done,
    input  logic                  tap_ok,
    output logic                  tap_release,
    input  logic                  sym_done,
    input  logic                  sym_ok,
    input  logic                  sym_bank,
    output logic [1:0]            sym_release,
    input  logic                  tap_error,
    input  logic                  sym_error,

    // Builder
    output logic                  bld_start,
    output logic [1:0]            bld_owner,
    output logic [63:0]           bld_codes,
    output logic [15:0]           bld_scramble,
    input  logic                  bld_done,
    input  logic                  bld_busy,

    // Configuration and status
    input  logic [63:0]           cfg_codes,
    input  logic [15:0]           cfg_scramble,
    input  logic [11:0]           cfg_noise,
    input  logic [2:0]            cfg_iter,
    input  logic                  cfg_commit,
    input  logic                  axi_in_reset,
    output logic                  commit_ack_toggle,
    output logic [2:0]            error_toggle,
    output logic                  core_in_reset,
    output logic [15:0]           slot_count,

    // SRAM reads
    output logic                  corr_req,
    output logic                  corr_bank,
    output logic [8:0]            corr_addr,
    output logic [1:0]            corr_macro,
    output logic                  mf_req,
    output logic                  mf_bank,
    output logic [8:0]            mf_addr,
    input  logic [63:0]           mf_rdata_bank0,
    input  logic [63:0]           mf_rdata_bank1,
    output logic                  llr_req,
    output logic [8:0]            llr_addr,

    // Mapper
    output logic                  map_select_odd,
    output logic                  map_first_pass,
    output logic                  map_outside,

    // Lanes
    output logic                  nb_valid,
    output logic                  nb_first,
    output logic                  nb_last,
    output logic [LANES-1:0]      nb_self,
    output logic                  field_bank,
    output logic                  field_half,
    output logic [LANES*14-1:0]   mf_re,
    output logic [LANES*14-1:0]   mf_im,

    // Filter
    output logic [11:0]           noise,

    // Decoder interface
    output logic                  apr_expect,
    output logic                  apr_discard,
    input  logic                  apr_done,
    input  logic                  apr_ok,
    input  logic                  apr_last_seen,
    input  logic                  apr_error,
    input  logic                  ext_pop,

    // Clock gate enables
    output logic                  lane_enable,
    output logic                  filter_enable,
    output logic                  builder_enable
);

    localparam int GROUPS       = 16 / LANES;
    localparam int GROUP_BITS   = $clog2(GROUPS);
    localparam int WORDS        = LANES / 2;
    localparam int WORD_BITS    = (WORDS > 1) ? $clog2(WORDS) : 1;
    localparam int CREDITS      = 3 * WORDS;
    localparam int SET_GROUPS   = 4 / LANES;
    localparam int MF_END       = 352;
    localparam int FETCH_TERM   = 2;
    localparam int LANE_DRAIN   = 7;
    localparam int FILTER_DRAIN = 63;

    // Period -1 starts the LLR addresses of period 0
    localparam logic [8:0] LLR_BASE_START = 9'd504;

    localparam logic [63:0] RESET_CODES = 64'hFEDC_BA98_7654_3210;
    localparam logic [11:0] RESET_NOISE = 12'h100;

    typedef enum logic [2:0] {
        BANK_FREE,
        BANK_READY,
        BANK_BUILD,
        BANK_BUILT,
        BANK_RUN
    } bank_state_t;

    // ------------------------------------------------------------------------
    // Reset status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_in_reset <= 1'b1;
        end else begin
            core_in_reset <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Slot pairing
    // ------------------------------------------------------------------------

    logic       tap_held;
    logic       tap_good;
    logic [1:0] sym_held;
    logic [1:0] sym_good;
    logic       pair_bank;
    logic       pair;
    logic       pair_good;

    assign pair      = tap_held && sym_held[pair_bank];
    assign pair_good = tap_good && sym_good[pair_bank];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tap_held  <= 1'b0;
            tap_good  <= 1'b0;
            sym_held  <= '0;
            sym_good  <= '0;
            pair_bank <= 1'b0;
        end else begin
            if (pair) begin
                tap_held            <= 1'b0;
                sym_held[pair_bank] <= 1'b0;
                pair_bank           <= !pair_bank;
            end

            if (tap_done) begin
                tap_held <= 1'b1;
                tap_good <= tap_ok;
            end

            if (sym_done) begin
                sym_held[sym_bank] <= 1'b1;
                sym_good[sym_bank] <= sym_ok;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank states
    // ------------------------------------------------------------------------

    bank_state_t        bank_state [2];
    logic [1:0]         bank_ready;
    logic [1:0]         bank_built;
    logic               bld_active;
    logic               bld_bank;
    logic               build_go;
    logic               build_pick;
    logic               running;
    logic               run_bank;
    logic               run_go;
    logic               run_pick;
    logic               finish;
    logic [CREDITS-1:0] credit_level;

    for (genvar b = 0; b < 2; b++) begin : g_bank_flags
        assign bank_ready[b] = bank_state[b] == BANK_READY;
        assign bank_built[b] = bank_state[b] == BANK_BUILT;
        assign bld_owner[b]  = bank_state[b] == BANK_BUILD;
    end

    // The builder is free whenever a bank is ready, because the tap SRAM holds
    // one slot and is released only when the build ends.
    assign build_go   = |bank_ready && !bld_active && !bld_busy;
    assign build_pick = !bank_ready[0];

    // Every word of the previous slot must have left before a new slot runs,
    // so that the filter never sees the noise variance change under a group.
    assign run_go   = !running && |bank_built && credit_level[CREDITS-1];
    assign run_pick = !bank_built[0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_state[0] <= BANK_FREE;
            bank_state[1] <= BANK_FREE;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (pair && pair_good && pair_bank == 1'(b))
                    bank_state[b] <= BANK_READY;
                if (build_go && build_pick == 1'(b))
                    bank_state[b] <= BANK_BUILD;
                if (bld_active && bld_done && bld_bank == 1'(b))
                    bank_state[b] <= BANK_BUILT;
                if (run_go && run_pick == 1'(b))
                    bank_state[b] <= BANK_RUN;
                if (finish && run_bank == 1'(b))
                    bank_state[b] <= BANK_FREE;
            end
        end
    end

    // Releases to the front end
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tap_release <= 1'b0;
            sym_release <= '0;
        end else begin
            tap_release <= (pair && !pair_good) || (bld_active && bld_done);
            sym_release <= '0;
            if (pair && !pair_good)
                sym_release[pair_bank] <= 1'b1;
            if (finish)
                sym_release[run_bank] <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    logic        commit_seen;
    logic        commit_guard;
    logic        commit_take;
    logic [63:0] recent_codes;
    logic [15:0] recent_scramble;
    logic [11:0] recent_noise;
    logic [2:0]  recent_iter;
    logic [11:0] bank_noise [2];
    logic [2:0]  bank_iter [2];

    // After an acknowledge the register file needs a few cycles to clear
    // COMMIT, so a commit is taken again only once it has been seen low.
    assign commit_seen = cfg_commit && !axi_in_reset;
    assign commit_take = build_go && commit_seen && !commit_guard;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit_guard      <= 1'b0;
            commit_ack_toggle <= 1'b0;
            recent_codes      <= RESET_CODES;
            recent_scramble   <= '0;
            recent_noise      <= RESET_NOISE;
            recent_iter       <= '0;
            bank_noise[0]     <= RESET_NOISE;
            bank_noise[1]     <= RESET_NOISE;
            bank_iter[0]      <= '0;
            bank_iter[1]      <= '0;
            bld_codes         <= RESET_CODES;
            bld_scramble      <= '0;
        end else begin
            if (commit_take)
                commit_guard <= 1'b1;
            else if (!commit_seen)
                commit_guard <= 1'b0;

            if (commit_take) begin
                commit_ack_toggle <= !commit_ack_toggle;
                recent_codes      <= cfg_codes;
                recent_scramble   <= cfg_scramble;
                recent_noise      <= cfg_noise;
                recent_iter       <= cfg_iter;
            end

            if (build_go) begin
                bld_codes              <= commit_take ? cfg_codes : recent_codes;
                bld_scramble           <= commit_take ? cfg_scramble : recent_scramble;
                bank_noise[build_pick] <= commit_take ? cfg_noise : recent_noise;
                bank_iter[build_pick]  <= commit_take ? cfg_iter : recent_iter;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Builder control
    // ------------------------------------------------------------------------

    logic [1:0] bld_drain;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bld_start  <= 1'b0;
            bld_bank   <= 1'b0;
            bld_active <= 1'b0;
            bld_drain  <= '0;
        end else begin
            bld_start <= build_go;

            if (build_go) begin
                bld_bank   <= build_pick;
                bld_active <= 1'b1;
            end else if (bld_done) begin
                bld_active <= 1'b0;
            end

            if (bld_active && bld_done)
                bld_drain <= 2'd3;
            else if (bld_drain != 2'd0)
                bld_drain <= bld_drain - 2'd1;
        end
    end

    assign builder_enable = bld_active || bld_drain != 2'd0;

    // ------------------------------------------------------------------------
    // Pass control
    // ------------------------------------------------------------------------

    logic       run_opening;
    logic       pass_open;
    logic       pass_next;
    logic [2:0] run_pass;
    logic [2:0] run_iter;
    logic       apr_wait;
    logic       issue;
    logic       credit_ok;
    logic       a_busy;
    logic       a_pass_end;
    logic       a_last_group;

    // The next pass may issue its first group in the cycle of the last
    // a-priori transfer, because that group's first 16 terms read no LLR.
    assign pass_next = apr_wait && apr_last_seen && !apr_discard;
    assign finish    = apr_wait && apr_done && (apr_discard || !apr_ok);
    assign credit_ok = credit_level[WORDS-1];
    assign issue     = !a_busy && credit_ok && (pass_open || pass_next);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running     <= 1'b0;
            run_bank    <= 1'b0;
            run_opening <= 1'b0;
            run_pass    <= '0;
            run_iter    <= '0;
            pass_open   <= 1'b0;
            apr_wait    <= 1'b0;
            apr_discard <= 1'b0;
            noise       <= RESET_NOISE;
        end else begin
            run_opening <= run_go;

            if (run_go) begin
                running     <= 1'b1;
                run_bank    <= run_pick;
                run_pass    <= '0;
                run_iter    <= bank_iter[run_pick];
                apr_discard <= bank_iter[run_pick] == 3'd0;
                noise       <= bank_noise[run_pick];
            end

            // Pass 1 opens once the MF words of group 0 are on their way
            if (run_opening)
                pass_open <= 1'b1;

            if (pass_next) begin
                pass_open   <= 1'b1;
                run_pass    <= run_pass + 3'd1;
                apr_discard <= run_pass + 3'd1 == run_iter;
            end

            if (issue && a_last_group)
                pass_open <= 1'b0;

            if (a_pass_end)
                apr_wait <= 1'b1;
            if (pass_next || finish)
                apr_wait <= 1'b0;

            if (finish)
                running <= 1'b0;
        end
    end

    // The count follows a cycle late to keep its carry chain off the
    // decoder input path
    logic finished;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finished   <= 1'b0;
            slot_count <= '0;
        end else begin
            finished <= finish;
            if (finished)
                slot_count <= slot_count + 16'd1;
        end
    end

    assign apr_expect = apr_wait;

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // Bit i of the level is set while more than i credits are held. An issue
    // takes WORDS credits and a popped word returns one, so the count moves by
    // a shift and the compares are single bits.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_level <= '1;
        end else if (issue && ext_pop) begin
            credit_level <= credit_level >> (WORDS - 1);
        end else if (issue) begin
            credit_level <= credit_level >> WORDS;
        end else if (ext_pop) begin
            credit_level <= {credit_level[CREDITS-2:0], 1'b1};
        end
    end

    // ------------------------------------------------------------------------
    // Error toggles
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_toggle <= '0;
        end else begin
            error_toggle <= error_toggle ^ {apr_error, sym_error, tap_error};
        end
    end

    // ------------------------------------------------------------------------
    // Term stage: LLR request
    // ------------------------------------------------------------------------

    // The stage rests on term 0 of the next group and advances on issue. It
    // then runs through term 47 and moves to term 0 of the following group.
    // The compares on the term and the period are kept as flags that are
    // loaded one term ahead.

    localparam int LANE_BITS = $clog2(LANES);

    logic [5:0]            a_term;
    logic [5:0]            a_period;
    logic [GROUP_BITS-1:0] a_group;
    logic                  a_edge_low;
    logic                  a_edge_high;
    logic                  a_first_pass;
    logic [8:0]            a_llr_base;
    logic [8:0]            a_llr_addr;
    logic [7:0]            a_corr_addr;
    logic                  a_advance;
    logic                  a_term_end;
    logic                  a_block_low;
    logic                  a_block_high;
    logic                  a_period_end;
    logic                  a_group_end;
    logic                  a_set_end;
    logic                  a_outside;

    assign a_advance    = issue || a_busy;
    assign a_group_end  = a_group == GROUP_BITS'(GROUPS - 1);
    assign a_set_end    = SET_GROUPS == 1 || a_group[0];
    assign a_last_group = a_group_end && a_period_end;
    assign a_pass_end   = a_busy && a_term_end && a_last_group;
    assign a_outside    = (a_block_low && a_edge_low) || (a_block_high && a_edge_high);

    // Term within the group
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a_busy       <= 1'b0;
            a_term       <= '0;
            a_term_end   <= 1'b0;
            a_block_low  <= 1'b1;
            a_block_high <= 1'b0;
        end else if (a_advance) begin
            if (!a_term_end) begin
                a_busy       <= 1'b1;
                a_term       <= a_term + 6'd1;
                a_term_end   <= a_term == 6'd46;
                a_block_low  <= a_block_low && a_term[3:0] != 4'd15;
                a_block_high <= a_block_high || a_term == 6'd31;
            end else begin
                a_busy       <= 1'b0;
                a_term       <= '0;
                a_term_end   <= 1'b0;
                a_block_low  <= 1'b1;
                a_block_high <= 1'b0;
            end
        end
    end

    // Group and period
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a_period     <= '0;
            a_period_end <= 1'b0;
            a_group      <= '0;
            a_edge_low   <= 1'b1;
            a_edge_high  <= 1'b0;
        end else if (a_busy && a_term_end) begin
            if (!a_group_end) begin
                a_group <= a_group + GROUP_BITS'(1);
            end else if (!a_period_end) begin
                a_group      <= '0;
                a_period     <= a_period + 6'd1;
                a_period_end <= a_period == 6'd42;
                a_edge_low   <= a_period == 6'd21;
                a_edge_high  <= a_period == 6'd20 || a_period == 6'd42;
            end else begin
                a_group      <= '0;
                a_period     <= '0;
                a_period_end <= 1'b0;
                a_edge_low   <= 1'b1;
                a_edge_high  <= 1'b0;
            end
        end
    end

    // Addresses. With two lanes an even group and the odd group after it read
    // the same 48 correlation words, so the address steps back to term 0
    // between them.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a_llr_base  <= LLR_BASE_START;
            a_llr_addr  <= LLR_BASE_START;
            a_corr_addr <= '0;
        end else if (a_advance) begin
            if (!a_term_end) begin
                a_corr_addr <= a_corr_addr + 8'd1;
                if (a_term[0])
                    a_llr_addr <= a_llr_addr + 9'd1;
            end else if (!a_group_end && a_set_end) begin
                a_corr_addr <= a_corr_addr + 8'd1;
                a_llr_addr  <= a_llr_base;
            end else if (!a_group_end) begin
                a_corr_addr <= a_corr_addr - 8'd47;
                a_llr_addr  <= a_llr_base;
            end else if (!a_period_end) begin
                a_corr_addr <= '0;
                a_llr_base  <= {a_llr_base[8:3] + 6'd1, 3'd0};
                a_llr_addr  <= {a_llr_base[8:3] + 6'd1, 3'd0};
            end else begin
                a_corr_addr <= '0;
                a_llr_base  <= LLR_BASE_START;
                a_llr_addr  <= LLR_BASE_START;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a_first_pass <= 1'b1;
        end else if (run_go) begin
            a_first_pass <= 1'b1;
        end else if (a_pass_end) begin
            a_first_pass <= 1'b0;
        end
    end

    // A term rests here while its group waits for credits, so its word is
    // read again every cycle until the group issues.
    assign llr_req  = running && !a_first_pass && !a_outside;
    assign llr_addr = a_llr_addr;

    // ------------------------------------------------------------------------
    // Term stage: correlation request
    // ------------------------------------------------------------------------

    logic             c_valid;
    logic             c_first;
    logic             c_last;
    logic             c_odd;
    logic             c_first_pass;
    logic             c_outside;
    logic [LANES-1:0] c_self;
    logic [7:0]       c_addr;
    logic             c_half;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c_valid      <= 1'b0;
            c_first      <= 1'b0;
            c_last       <= 1'b0;
            c_odd        <= 1'b0;
            c_first_pass <= 1'b0;
            c_outside    <= 1'b0;
            c_self       <= '0;
            c_addr       <= '0;
            c_half       <= 1'b0;
            corr_bank    <= 1'b0;
        end else begin
            c_valid      <= a_advance;
            c_first      <= a_term == 6'd0;
            c_last       <= a_term_end;
            c_odd        <= a_term[0];
            c_first_pass <= a_first_pass;
            c_outside    <= a_outside;
            c_addr       <= a_corr_addr;
            c_half       <= SET_GROUPS > 1 && a_group[0];
            corr_bank    <= run_bank;
            for (int l = 0; l < LANES; l++) begin
                c_self[l] <= !a_block_low && !a_block_high && a_term[3:0] == {a_group, LANE_BITS'(l)};
            end
        end
    end

    // With two lanes a group needs only its own macro of the bank, a for even
    // groups and b for odd ones. The other macro is left idle.
    assign corr_req   = c_valid;
    assign corr_addr  = {1'b0, c_addr};
    assign corr_macro = SET_GROUPS > 1 ? {c_half, !c_half} : 2'b11;

    // ------------------------------------------------------------------------
    // Term stage: mapper control
    // ------------------------------------------------------------------------

    logic             m_valid;
    logic             m_first;
    logic             m_last;
    logic [LANES-1:0] m_self;
    logic             m_bank;
    logic             m_half;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m_valid        <= 1'b0;
            m_first        <= 1'b0;
            m_last         <= 1'b0;
            m_self         <= '0;
            m_bank         <= 1'b0;
            m_half         <= 1'b0;
            map_select_odd <= 1'b0;
            map_first_pass <= 1'b0;
            map_outside    <= 1'b0;
        end else begin
            m_valid        <= c_valid;
            m_first        <= c_valid && c_first;
            m_last         <= c_valid && c_last;
            m_self         <= c_valid ? c_self : '0;
            m_bank         <= corr_bank;
            m_half         <= c_half;
            map_select_odd <= c_odd;
            map_first_pass <= c_first_pass;
            map_outside    <= c_outside;
        end
    end

    // ------------------------------------------------------------------------
    // Term stage: lane controls
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            nb_valid   <= 1'b0;
            nb_first   <= 1'b0;
            nb_last    <= 1'b0;
            nb_self    <= '0;
            field_bank <= 1'b0;
            field_half <= 1'b0;
        end else begin
            nb_valid   <= m_valid;
            nb_first   <= m_first;
            nb_last    <= m_last;
            nb_self    <= m_self;
            field_bank <= m_bank;
            field_half <= m_half;
        end
    end

    // ------------------------------------------------------------------------
    // MF fetch
    // ------------------------------------------------------------------------

    // The words of group g + 1 are read while group g runs, and those of group
    // 0 when a slot starts. A pass ends on the last word, so the fetch during
    // the last group brings group 0 of the next pass.

    logic                 fetch_start;
    logic                 fetch_last;
    logic [8:0]           mf_next;
    logic [WORD_BITS-1:0] mf_word;
    logic [1:0]           mf_pipe_valid;
    logic [WORD_BITS-1:0] mf_pipe_word [2];
    logic [1:0]           mf_pipe_bank;
    logic [63:0]          mf_rdata;

    assign fetch_start = run_go || (a_busy && a_term == 6'(FETCH_TERM));
    assign fetch_last  = WORDS == 1 || mf_word == WORD_BITS'(WORDS - 1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mf_req  <= 1'b0;
            mf_addr <= '0;
            mf_word <= '0;
            mf_next <= '0;
        end else if (fetch_start) begin
            mf_req  <= 1'b1;
            mf_word <= '0;
            if (run_go) begin
                mf_addr <= '0;
                mf_next <= 9'(WORDS);
            end else begin
                mf_addr <= mf_next;
                mf_next <= mf_next == 9'(MF_END - WORDS) ? 9'd0 : mf_next + 9'(WORDS);
            end
        end else if (mf_req && !fetch_last) begin
            mf_word <= mf_word + WORD_BITS'(1);
            mf_addr <= mf_addr + 9'd1;
        end else begin
            mf_req <= 1'b0;
        end
    end

    assign mf_bank = run_bank;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mf_pipe_valid   <= '0;
            mf_pipe_word[0] <= '0;
            mf_pipe_word[1] <= '0;
            mf_pipe_bank    <= '0;
        end else begin
            mf_pipe_valid   <= {mf_pipe_valid[0], mf_req};
            mf_pipe_word[0] <= mf_word;
            mf_pipe_word[1] <= mf_pipe_word[0];
            mf_pipe_bank    <= {mf_pipe_bank[0], mf_bank};
        end
    end

    assign mf_rdata = mf_pipe_bank[1] ? mf_rdata_bank1 : mf_rdata_bank0;

    // A word holds the even code in bits 27:0 and the odd code in bits 59:32.
    // These data registers have no reset, because the fetch of group 0 at the
    // slot start always loads them before a lane reads them.
    always_ff @(posedge clk) begin
        if (mf_pipe_valid[1]) begin
            for (int w = 0; w < WORDS; w++) begin
                if (mf_pipe_word[1] == WORD_BITS'(w)) begin
                    mf_re[(2 * w) * 14 +: 14]     <= mf_rdata[13:0];
                    mf_im[(2 * w) * 14 +: 14]     <= mf_rdata[27:14];
                    mf_re[(2 * w + 1) * 14 +: 14] <= mf_rdata[45:32];
                    mf_im[(2 * w + 1) * 14 +: 14] <= mf_rdata[59:46];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane and filter enables
    // ------------------------------------------------------------------------

    logic [2:0] lane_drain;
    logic [5:0] filter_drain;

    // The lanes need their clock until res_valid has fallen, and the filter
    // until the last word of the group has left it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_drain   <= '0;
            filter_drain <= '0;
        end else begin
            if (nb_valid)
                lane_drain <= 3'(LANE_DRAIN);
            else if (lane_drain != 3'd0)
                lane_drain <= lane_drain - 3'd1;

            if (nb_valid)
                filter_drain <= 6'(FILTER_DRAIN);
            else if (filter_drain != 6'd0)
                filter_drain <= filter_drain - 6'd1;
        end
    end

    assign lane_enable   = nb_valid || lane_drain != 3'd0;
    assign filter_enable = nb_valid || filter_drain != 6'd0;

endmodule
