// ============================================================================
// jd_band_builder.sv    Band-matrix builder with two complex MACs
// ============================================================================

module jd_band_builder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [63:0] codes,
    input  logic [15:0] scramble,
    output logic        busy,
    output logic        done,
    output logic        tap_req,
    output logic [8:0]  tap_addr,
    input  logic [63:0] tap_rdata,
    output logic        corr_req,
    output logic        corr_half,
    output logic [8:0]  corr_addr,
    output logic [63:0] corr_wdata,
    output logic [63:0] corr_wmask
);

    // Flag bits carried down the pipeline with each issued chip
    localparam int FLAG_HOLD_CAPTURE = 0;
    localparam int FLAG_HOLD_READ    = 1;
    localparam int FLAG_R0_VALID     = 2;
    localparam int FLAG_R0_FIRST     = 3;
    localparam int FLAG_RP_VALID     = 4;
    localparam int FLAG_RP_FIRST     = 5;
    localparam int FLAG_FINISH       = 6;
    localparam int FLAG_FINISH_R0    = 7;
    localparam int FLAGS             = 8;

    // Ten prologue reads: all of window 0 and the first two words of window 1
    localparam int PROLOGUE = 10;

    typedef enum logic [1:0] {
        IDLE,
        LOAD,
        RUN,
        DRAIN
    } phase_t;

    // ------------------------------------------------------------------------
    // Rounding and saturation
    // ------------------------------------------------------------------------

    // The spreading sum arrives with the rounding half already added
    function automatic logic signed [11:0] spread_saturate(input logic signed [15:0] sum);
        logic signed [13:0] value;
        value = sum[15:2];
        if (value > 14'sd2047)
            return 12'sd2047;
        if (value < -14'sd2048)
            return -12'sd2048;
        return value[11:0];
    endfunction

    function automatic logic signed [15:0] product_round(input logic signed [24:0] first,
                                                         input logic signed [24:0] second);
        logic signed [25:0] value;
        value = first;
        value = (value + second + 26'sd512) >>> 10;
        if (value > 26'sd32767)
            return 16'sd32767;
        if (value < -26'sd32768)
            return -16'sd32768;
        return value[15:0];
    endfunction

    function automatic logic signed [17:0] accumulate(input logic signed [17:0] acc,
                                                      input logic signed [15:0] term);
        logic signed [18:0] value;
        value = acc;
        value = value + term;
        if (value > 19'sd131071)
            return 18'sd131071;
        if (value < -19'sd131072)
            return -18'sd131072;
        return value[17:0];
    endfunction

    function automatic logic signed [11:0] finish_round(input logic signed [17:0] acc);
        logic signed [18:0] value;
        value = acc;
        value = (value + 19'sd8) >>> 4;
        if (value > 19'sd2047)
            return 12'sd2047;
        if (value < -19'sd2048)
            return -12'sd2048;
        return value[11:0];
    endfunction

    function automatic logic signed [11:0] negate(input logic signed [11:0] value);
        if (value == -12'sd2048)
            return 12'sd2047;
        return -value;
    endfunction

    // ------------------------------------------------------------------------
    // Issue sequence
    // ------------------------------------------------------------------------

    // A window is one pair and one antenna. Pairs with j >= i take 23 chips
    // for R0 with R+1 on chips 16 to 22. The others take 8 cycles for R+1 alone,
    // because their eight tap reads set the pace.

    phase_t     phase;
    logic [3:0] load_count;
    logic [3:0] issue_i;
    logic [3:0] issue_j;
    logic [2:0] issue_antenna;
    logic [4:0] issue_chip;
    logic       issue_long;
    logic [4:0] issue_last_chip;
    logic       issue_window_end;
    logic       issue_pair_end;
    logic       issue_slot_end;
    logic       running;

    assign running          = phase == RUN;
    assign issue_long       = issue_j >= issue_i;
    assign issue_last_chip  = issue_long ? 5'd22 : 5'd7;
    assign issue_window_end = issue_chip == issue_last_chip;
    assign issue_pair_end   = issue_window_end && issue_antenna == 3'd7;
    assign issue_slot_end   = issue_pair_end && issue_i == 4'd15 && issue_j == 4'd15;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase         <= IDLE;
            load_count    <= '0;
            issue_i       <= '0;
            issue_j       <= '0;
            issue_antenna <= '0;
            issue_chip    <= '0;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase         <= LOAD;
                        load_count    <= '0;
                        issue_i       <= '0;
                        issue_j       <= '0;
                        issue_antenna <= '0;
                        issue_chip    <= '0;
                    end
                end
                LOAD: begin
                    load_count <= load_count + 4'd1;
                    if (load_count == 4'(PROLOGUE - 1))
                        phase <= RUN;
                end
                RUN: begin
                    if (issue_slot_end)
                        phase <= DRAIN;
                    if (!issue_window_end) begin
                        issue_chip <= issue_chip + 5'd1;
                    end else begin
                        issue_chip    <= '0;
                        issue_antenna <= issue_antenna + 3'd1;
                        if (issue_antenna == 3'd7) begin
                            issue_j <= issue_j + 4'd1;
                            if (issue_j == 4'd15)
                                issue_i <= issue_i + 4'd1;
                        end
                    end
                end
                DRAIN: begin
                    if (done)
                        phase <= IDLE;
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    assign busy = phase != IDLE;

    // ------------------------------------------------------------------------
    // Tap reads
    // ------------------------------------------------------------------------

    // Reads run one window ahead in a fixed pattern. During window w, chips
    // 0 to 5 read words 2 to 7 of window w + 1 and the last two chips read
    // words 0 and 1 of window w + 2. Every word then lands after the copy of
    // the window before its own and ahead of the copy of its own window.

    logic [3:0] fetch_i;
    logic [3:0] fetch_j;
    logic [2:0] fetch_antenna;
    logic [2:0] fetch_word;
    logic       fetch_finished;
    logic       fetch_slot_end;
    logic       fetch_valid_1;
    logic       fetch_valid_2;
    logic [2:0] fetch_word_1;
    logic [2:0] fetch_word_2;

    assign fetch_slot_end = fetch_word == 3'd7 && fetch_antenna == 3'd7 && fetch_i == 4'd15 && fetch_j == 4'd15;

    always_comb begin
        tap_req = 1'b0;
        if (phase == LOAD)
            tap_req = 1'b1;
        if (running && !fetch_finished && (issue_chip <= 5'd5 || issue_chip >= issue_last_chip - 5'd1))
            tap_req = 1'b1;
    end

    assign tap_addr = {fetch_antenna, fetch_word[2] ? fetch_j : fetch_i, fetch_word[1:0]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_i        <= '0;
            fetch_j        <= '0;
            fetch_antenna  <= '0;
            fetch_word     <= '0;
            fetch_finished <= 1'b0;
            fetch_valid_1  <= 1'b0;
            fetch_valid_2  <= 1'b0;
            fetch_word_1   <= '0;
            fetch_word_2   <= '0;
        end else begin
            if (phase == IDLE && start) begin
                fetch_i        <= '0;
                fetch_j        <= '0;
                fetch_antenna  <= '0;
                fetch_word     <= '0;
                fetch_finished <= 1'b0;
            end else if (tap_req) begin
                fetch_word <= fetch_word + 3'd1;
                if (fetch_slot_end)
                    fetch_finished <= 1'b1;
                if (fetch_word == 3'd7) begin
                    fetch_antenna <= fetch_antenna + 3'd1;
                    if (fetch_antenna == 3'd7) begin
                        fetch_j <= fetch_j + 4'd1;
                        if (fetch_j == 4'd15)
                            fetch_i <= fetch_i + 4'd1;
                    end
                end
            end
            fetch_valid_1 <= tap_req;
            fetch_word_1  <= fetch_word;
            fetch_valid_2 <= fetch_valid_1;
            fetch_word_2  <= fetch_word_1;
        end
    end

    // ------------------------------------------------------------------------
    // Tap buffers
    // ------------------------------------------------------------------------

    // Words 0 to 3 of the load buffer hold code i and words 4 to 7 code j
    logic        [47:0] load_buffer [8];
    logic signed [11:0] tap_i_re    [8];
    logic signed [11:0] tap_i_im    [8];
    logic signed [11:0] tap_j_re    [8];
    logic signed [11:0] tap_j_im    [8];
    logic               window_start;

    assign window_start = running && issue_chip == 5'd0;

    always_ff @(posedge clk) begin
        if (fetch_valid_2)
            load_buffer[fetch_word_2] <= tap_rdata[47:0];
    end

    always_ff @(posedge clk) begin
        if (window_start) begin
            for (int r = 0; r < 4; r++) begin
                tap_i_re[2 * r]     <= load_buffer[r][11:0];
                tap_i_im[2 * r]     <= load_buffer[r][23:12];
                tap_i_re[2 * r + 1] <= load_buffer[r][35:24];
                tap_i_im[2 * r + 1] <= load_buffer[r][47:36];
                tap_j_re[2 * r]     <= load_buffer[4 + r][11:0];
                tap_j_im[2 * r]     <= load_buffer[4 + r][23:12];
                tap_j_re[2 * r + 1] <= load_buffer[4 + r][35:24];
                tap_j_im[2 * r + 1] <= load_buffer[4 + r][47:36];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Chip signs
    // ------------------------------------------------------------------------

    // Channel a is code i, channel b is code j. In short windows channel a
    // runs 16 chips ahead of channel b.

    logic [3:0] ovsf_i;
    logic [3:0] ovsf_j;
    logic [4:0] chip_a;
    logic [5:0] offset_a [8];
    logic [5:0] offset_b [8];
    logic [7:0] use_a_next;
    logic [7:0] use_b_next;
    logic [7:0] negative_a_next;
    logic [7:0] negative_b_next;
    logic [7:0] use_a;
    logic [7:0] use_b;
    logic [7:0] negative_a;
    logic [7:0] negative_b;
    logic [3:0] negative_count_a_next;
    logic [3:0] negative_count_b_next;
    logic [3:0] negative_count_a;
    logic [3:0] negative_count_b;

    assign ovsf_i = codes[4 * issue_i +: 4];
    assign ovsf_j = codes[4 * issue_j +: 4];
    assign chip_a = issue_long ? issue_chip : issue_chip + 5'd16;

    for (genvar p = 0; p < 8; p++) begin : g_chip
        assign offset_a[p]        = {1'b0, chip_a} - 6'(p);
        assign offset_b[p]        = {1'b0, issue_chip} - 6'(p);
        assign use_a_next[p]      = offset_a[p][5:4] == 2'b00;
        assign use_b_next[p]      = offset_b[p][5:4] == 2'b00;
        assign negative_a_next[p] = use_a_next[p] && ((^(ovsf_i & offset_a[p][3:0])) ^ scramble[offset_a[p][3:0]]);
        assign negative_b_next[p] = use_b_next[p] && ((^(ovsf_j & offset_b[p][3:0])) ^ scramble[offset_b[p][3:0]]);
    end

    always_comb begin
        negative_count_a_next = '0;
        negative_count_b_next = '0;
        for (int p = 0; p < 8; p++) begin
            negative_count_a_next = negative_count_a_next + 4'(negative_a_next[p]);
            negative_count_b_next = negative_count_b_next + 4'(negative_b_next[p]);
        end
    end

    always_ff @(posedge clk) begin
        use_a            <= use_a_next;
        use_b            <= use_b_next;
        negative_a       <= negative_a_next;
        negative_b       <= negative_b_next;
        negative_count_a <= negative_count_a_next;
        negative_count_b <= negative_count_b_next;
    end

    // ------------------------------------------------------------------------
    // Spreading sums
    // ------------------------------------------------------------------------

    // A negated tap enters as its complement, and the count of negated taps
    // is added once. Each term is offset by 2048 to make it unsigned, so the
    // constant takes back 8 x 2048 and adds the rounding half of rnd(x, 2).

    localparam logic [15:0] SPREAD_CONSTANT = 16'h0002 - 16'h4000;

    logic        [11:0] term_a_re [8];
    logic        [11:0] term_a_im [8];
    logic        [11:0] term_b_re [8];
    logic        [11:0] term_b_im [8];
    logic        [15:0] lower_a_re_next;
    logic        [15:0] lower_a_im_next;
    logic        [15:0] lower_b_re_next;
    logic        [15:0] lower_b_im_next;
    logic        [15:0] upper_a_re_next;
    logic        [15:0] upper_a_im_next;
    logic        [15:0] upper_b_re_next;
    logic        [15:0] upper_b_im_next;
    logic        [15:0] lower_a_re;
    logic        [15:0] lower_a_im;
    logic        [15:0] lower_b_re;
    logic        [15:0] lower_b_im;
    logic        [15:0] upper_a_re;
    logic        [15:0] upper_a_im;
    logic        [15:0] upper_b_re;
    logic        [15:0] upper_b_im;
    logic signed [15:0] sum_a_re;
    logic signed [15:0] sum_a_im;
    logic signed [15:0] sum_b_re;
    logic signed [15:0] sum_b_im;

    for (genvar p = 0; p < 8; p++) begin : g_term
        logic [11:0] masked_a_re;
        logic [11:0] masked_a_im;
        logic [11:0] masked_b_re;
        logic [11:0] masked_b_im;

        assign masked_a_re  = {12{use_a[p]}} & (tap_i_re[p] ^ {12{negative_a[p]}});
        assign masked_a_im  = {12{use_a[p]}} & (tap_i_im[p] ^ {12{negative_a[p]}});
        assign masked_b_re  = {12{use_b[p]}} & (tap_j_re[p] ^ {12{negative_b[p]}});
        assign masked_b_im  = {12{use_b[p]}} & (tap_j_im[p] ^ {12{negative_b[p]}});
        assign term_a_re[p] = {!masked_a_re[11], masked_a_re[10:0]};
        assign term_a_im[p] = {!masked_a_im[11], masked_a_im[10:0]};
        assign term_b_re[p] = {!masked_b_re[11], masked_b_re[10:0]};
        assign term_b_im[p] = {!masked_b_im[11], masked_b_im[10:0]};
    end

    // Taps 0 to 3 with the constant form the lower half, taps 4 to 7 with
    // the count the upper half. The halves meet in the next stage.
    always_comb begin
        lower_a_re_next  = SPREAD_CONSTANT;
        lower_a_im_next  = SPREAD_CONSTANT;
        lower_b_re_next  = SPREAD_CONSTANT;
        lower_b_im_next  = SPREAD_CONSTANT;
        upper_a_re_next = 16'(negative_count_a);
        upper_a_im_next = 16'(negative_count_a);
        upper_b_re_next = 16'(negative_count_b);
        upper_b_im_next = 16'(negative_count_b);
        for (int p = 0; p < 4; p++) begin
            lower_a_re_next = lower_a_re_next + 16'(term_a_re[p]);
            lower_a_im_next = lower_a_im_next + 16'(term_a_im[p]);
            lower_b_re_next = lower_b_re_next + 16'(term_b_re[p]);
            lower_b_im_next = lower_b_im_next + 16'(term_b_im[p]);
            upper_a_re_next = upper_a_re_next + 16'(term_a_re[p + 4]);
            upper_a_im_next = upper_a_im_next + 16'(term_a_im[p + 4]);
            upper_b_re_next = upper_b_re_next + 16'(term_b_re[p + 4]);
            upper_b_im_next = upper_b_im_next + 16'(term_b_im[p + 4]);
        end
    end

    always_ff @(posedge clk) begin
        lower_a_re <= lower_a_re_next;
        lower_a_im <= lower_a_im_next;
        lower_b_re <= lower_b_re_next;
        lower_b_im <= lower_b_im_next;
        upper_a_re <= upper_a_re_next;
        upper_a_im <= upper_a_im_next;
        upper_b_re <= upper_b_re_next;
        upper_b_im <= upper_b_im_next;
    end

    assign sum_a_re = lower_a_re + upper_a_re;
    assign sum_a_im = lower_a_im + upper_a_im;
    assign sum_b_re = lower_b_re + upper_b_re;
    assign sum_b_im = lower_b_im + upper_b_im;

    // ------------------------------------------------------------------------
    // Control pipeline
    // ------------------------------------------------------------------------

    logic [FLAGS-1:0] issue_flags;
    logic [FLAGS-1:0] stage_flags [1:6];
    logic [3:0]       finish_i;
    logic [3:0]       finish_j;

    always_comb begin
        issue_flags                    = '0;
        issue_flags[FLAG_HOLD_CAPTURE] = issue_long && issue_chip <= 5'd6;
        issue_flags[FLAG_HOLD_READ]    = issue_long && issue_chip >= 5'd16;
        issue_flags[FLAG_R0_VALID]     = issue_long;
        issue_flags[FLAG_R0_FIRST]     = issue_long && issue_antenna == 3'd0 && issue_chip == 5'd0;
        issue_flags[FLAG_RP_VALID]     = issue_long ? issue_chip >= 5'd16 : issue_chip <= 5'd6;
        issue_flags[FLAG_RP_FIRST]     = issue_antenna == 3'd0 && issue_chip == (issue_long ? 5'd16 : 5'd0);
        issue_flags[FLAG_FINISH]       = issue_antenna == 3'd7 && issue_chip == (issue_long ? 5'd22 : 5'd6);
        issue_flags[FLAG_FINISH_R0]    = issue_long;
        if (!running)
            issue_flags = '0;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 1; s <= 6; s++)
                stage_flags[s] <= '0;
        end else begin
            stage_flags[1] <= issue_flags;
            for (int s = 2; s <= 6; s++)
                stage_flags[s] <= stage_flags[s - 1];
        end
    end

    // The pair indices stay valid for its writes because the next pair ends
    // at least 64 cycles later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finish_i <= '0;
            finish_j <= '0;
        end else if (issue_flags[FLAG_FINISH]) begin
            finish_i <= issue_i;
            finish_j <= issue_j;
        end
    end

    // ------------------------------------------------------------------------
    // Spread chips and hold line
    // ------------------------------------------------------------------------

    // Chips 0 to 6 of channel b are kept in the hold line in long windows and
    // replayed against chips 16 to 22 of channel a for R+1.

    logic signed [11:0] chip_a_re;
    logic signed [11:0] chip_a_im;
    logic signed [11:0] chip_b_re;
    logic signed [11:0] chip_b_im;
    logic signed [11:0] late_re;
    logic signed [11:0] late_im;
    logic        [23:0] hold_line [7];
    logic               hold_shift;

    assign chip_a_re  = spread_saturate(sum_a_re);
    assign chip_a_im  = spread_saturate(sum_a_im);
    assign chip_b_re  = spread_saturate(sum_b_re);
    assign chip_b_im  = spread_saturate(sum_b_im);
    assign hold_shift = stage_flags[2][FLAG_HOLD_CAPTURE] || stage_flags[2][FLAG_HOLD_READ];
    assign late_re    = stage_flags[2][FLAG_HOLD_READ] ? hold_line[6][11:0] : chip_b_re;
    assign late_im    = stage_flags[2][FLAG_HOLD_READ] ? hold_line[6][23:12] : chip_b_im;

    always_ff @(posedge clk) begin
        if (hold_shift) begin
            hold_line[0] <= {chip_b_im, chip_b_re};
            for (int n = 1; n < 7; n++)
                hold_line[n] <= hold_line[n - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Complex products
    // ------------------------------------------------------------------------

    // conj(x) * y takes three multiplies:
    //   k1 = y.re (x.re - x.im), k2 = x.re (y.im - y.re), k3 = x.im (y.re + y.im)
    //   re = k1 + k3, im = k1 + k2
    // The operands and their pre-sums are registered with the spread chips.

    logic signed [11:0] x_re;
    logic signed [11:0] x_im;
    logic signed [12:0] x_difference;
    logic signed [11:0] y_r0_re;
    logic signed [12:0] y_r0_difference;
    logic signed [12:0] y_r0_sum;
    logic signed [11:0] y_rp_re;
    logic signed [12:0] y_rp_difference;
    logic signed [12:0] y_rp_sum;

    always_ff @(posedge clk) begin
        x_re            <= chip_a_re;
        x_im            <= chip_a_im;
        x_difference    <= 13'(chip_a_re) - 13'(chip_a_im);
        y_r0_re         <= chip_b_re;
        y_r0_difference <= 13'(chip_b_im) - 13'(chip_b_re);
        y_r0_sum        <= 13'(chip_b_re) + 13'(chip_b_im);
        y_rp_re         <= late_re;
        y_rp_difference <= 13'(late_im) - 13'(late_re);
        y_rp_sum        <= 13'(late_re) + 13'(late_im);
    end

    logic signed [24:0] k1_r0;
    logic signed [24:0] k2_r0;
    logic signed [24:0] k3_r0;
    logic signed [24:0] k1_rp;
    logic signed [24:0] k2_rp;
    logic signed [24:0] k3_rp;

    always_ff @(posedge clk) begin
        k1_r0 <= y_r0_re * x_difference;
        k2_r0 <= x_re * y_r0_difference;
        k3_r0 <= x_im * y_r0_sum;
        k1_rp <= y_rp_re * x_difference;
        k2_rp <= x_re * y_rp_difference;
        k3_rp <= x_im * y_rp_sum;
    end

    logic signed [15:0] product_r0_re;
    logic signed [15:0] product_r0_im;
    logic signed [15:0] product_rp_re;
    logic signed [15:0] product_rp_im;

    always_ff @(posedge clk) begin
        product_r0_re <= product_round(k1_r0, k3_r0);
        product_r0_im <= product_round(k1_r0, k2_r0);
        product_rp_re <= product_round(k1_rp, k3_rp);
        product_rp_im <= product_round(k1_rp, k2_rp);
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    logic signed [17:0] acc_r0_re;
    logic signed [17:0] acc_r0_im;
    logic signed [17:0] acc_rp_re;
    logic signed [17:0] acc_rp_im;

    always_ff @(posedge clk) begin
        if (stage_flags[5][FLAG_R0_VALID]) begin
            if (stage_flags[5][FLAG_R0_FIRST]) begin
                acc_r0_re <= 18'(product_r0_re);
                acc_r0_im <= 18'(product_r0_im);
            end else begin
                acc_r0_re <= accumulate(acc_r0_re, product_r0_re);
                acc_r0_im <= accumulate(acc_r0_im, product_r0_im);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage_flags[5][FLAG_RP_VALID]) begin
            if (stage_flags[5][FLAG_RP_FIRST]) begin
                acc_rp_re <= 18'(product_rp_re);
                acc_rp_im <= 18'(product_rp_im);
            end else begin
                acc_rp_re <= accumulate(acc_rp_re, product_rp_re);
                acc_rp_im <= accumulate(acc_rp_im, product_rp_im);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    logic signed [11:0] result_r0_re;
    logic signed [11:0] result_r0_im;
    logic signed [11:0] result_rp_re;
    logic signed [11:0] result_rp_im;

    always_ff @(posedge clk) begin
        if (stage_flags[6][FLAG_FINISH]) begin
            result_r0_re <= finish_round(acc_r0_re);
            result_r0_im <= finish_round(acc_r0_im);
            result_rp_re <= finish_round(acc_rp_re);
            result_rp_im <= finish_round(acc_rp_im);
        end
    end

    // ------------------------------------------------------------------------
    // Bank writes
    // ------------------------------------------------------------------------

    // Steps: 0 R0[i][j], 1 R0[j][i], 2 R+1[i][j], 3 R-1[j][i]. Step 1 is skipped
    // on the diagonal, where it would rewrite R0[i][i] with the same value.

    logic               write_active;
    logic [1:0]         write_step;
    logic               write_final;
    logic [3:0]         write_row;
    logic [3:0]         write_column;
    logic [1:0]         write_block;
    logic signed [11:0] write_re;
    logic signed [11:0] write_im;
    logic [23:0]        corr_field;
    logic               corr_upper;
    logic               last_write;

    assign write_final = finish_i == 4'd15 && finish_j == 4'd15;

    assign write_row    = write_step[0] ? finish_j : finish_i;
    assign write_column = write_step[0] ? finish_i : finish_j;

    always_comb begin
        case (write_step)
            2'd0: begin
                write_block = 2'd1;
                write_re    = result_r0_re;
                write_im    = result_r0_im;
            end
            2'd1: begin
                write_block = 2'd1;
                write_re    = result_r0_re;
                write_im    = negate(result_r0_im);
            end
            2'd2: begin
                write_block = 2'd2;
                write_re    = result_rp_re;
                write_im    = result_rp_im;
            end
            default: begin
                write_block = 2'd0;
                write_re    = result_rp_re;
                write_im    = negate(result_rp_im);
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_active <= 1'b0;
            write_step   <= '0;
            corr_req     <= 1'b0;
            last_write   <= 1'b0;
            done         <= 1'b0;
        end else begin
            if (stage_flags[6][FLAG_FINISH]) begin
                write_active <= 1'b1;
                write_step   <= stage_flags[6][FLAG_FINISH_R0] ? 2'd0 : 2'd2;
            end else if (write_active) begin
                if (write_step == 2'd3)
                    write_active <= 1'b0;
                if (write_step == 2'd0 && finish_i == finish_j)
                    write_step <= 2'd2;
                else
                    write_step <= write_step + 2'd1;
            end
            corr_req   <= write_active;
            last_write <= write_active && write_step == 2'd3 && write_final;
            done       <= last_write;
        end
    end

    always_ff @(posedge clk) begin
        corr_addr  <= 9'(write_row[3:2]) * 9'd48 + 9'(write_block) * 9'd16 + 9'(write_column);
        corr_half  <= write_row[1];
        corr_upper <= write_row[0];
        corr_field <= {write_im, write_re};
    end

    assign corr_wdata = {8'b0, corr_field, 8'b0, corr_field};
    assign corr_wmask = {{32{corr_upper}}, {32{!corr_upper}}};

endmodule
