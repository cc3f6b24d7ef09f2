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
    localparam int STAGES            = 7;

    // Eight prologue reads for window 0, and two cycles for the last to land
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

    function automatic logic signed [17:0] accumulate(input logic signed [17:0] acc,
                                                      input logic signed [14:0] term);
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

    // Carry-save adder over 25-bit words
    function automatic logic [49:0] compress(input logic [24:0] first,
                                             input logic [24:0] second,
                                             input logic [24:0] third);
        logic [24:0] sum;
        logic [24:0] carry;
        sum   = first ^ second ^ third;
        carry = (first & second) | (first & third) | (second & third);
        return {carry[23:0], 1'b0, sum};
    endfunction

    function automatic logic [31:0] compress16(input logic [15:0] first,
                                               input logic [15:0] second,
                                               input logic [15:0] third);
        logic [15:0] sum;
        logic [15:0] carry;
        sum   = first ^ second ^ third;
        carry = (first & second) | (first & third) | (second & third);
        return {carry[14:0], 1'b0, sum};
    endfunction

    // Radix-4 Booth partial product of a 13-bit multiplicand, as {negate, row}.
    // The row sign bit comes back inverted, and BOOTH_CONSTANT takes back the
    // offset, so the rows need no sign extension.
    function automatic logic [15:0] booth_row(input logic signed [12:0] multiplicand,
                                              input logic [2:0]         group);
        logic        one;
        logic        two;
        logic        minus;
        logic [14:0] row;
        one   = group[0] ^ group[1];
        two   = group == 3'b011 || group == 3'b100;
        minus = group[2] && group[1:0] != 2'b11;
        row   = '0;
        if (one)
            row = 15'(multiplicand);
        if (two)
            row = 15'(multiplicand) << 1;
        row = row ^ {15{minus}};
        return {minus, !row[14], row[13:0]};
    endfunction

    localparam logic [24:0] BOOTH_CONSTANT = 25'h0 - 25'h1554000;

    // Product of a 12-bit multiplier and a 13-bit multiplicand, reduced to
    // carry-save form with the given constant added
    function automatic logic [49:0] booth_product(input logic signed [11:0] multiplier,
                                                  input logic signed [12:0] multiplicand,
                                                  input logic [24:0]        constant);
        logic [24:0] rows [6];
        logic [24:0] negates;
        logic [12:0] groups;
        logic [15:0] row;
        logic [49:0] level_a;
        logic [49:0] level_b;
        logic [49:0] level_c;
        logic [49:0] level_d;
        logic [49:0] level_e;
        logic [49:0] level_f;
        groups  = {multiplier, 1'b0};
        negates = '0;
        for (int k = 0; k < 6; k++) begin
            row        = booth_row(multiplicand, groups[2 * k +: 3]);
            rows[k]    = 25'(row[14:0]) << (2 * k);
            negates    = negates | (25'(row[15]) << (2 * k));
        end
        level_a = compress(rows[0], rows[1], rows[2]);
        level_b = compress(rows[3], rows[4], rows[5]);
        level_c = compress(level_a[24:0], level_a[49:25], level_b[24:0]);
        level_d = compress(level_b[49:25], negates, constant + BOOTH_CONSTANT);
        level_e = compress(level_c[24:0], level_c[49:25], level_d[24:0]);
        level_f = compress(level_e[24:0], level_e[49:25], level_d[49:25]);
        return level_f;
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

    // Taps load straight into the working registers, one word a cycle, as
    // each pair of taps falls out of use. A long window reads the next window
    // on chips 15 to 22 in the order i0 j0 i1 j1 ..., a short window on its
    // chips 2 to 7 and the first two chips of the next in the order i0 to i3,
    // j0 to j3. Both orders hold for either kind of next window.

    logic [3:0] fetch_i;
    logic [3:0] fetch_j;
    logic [2:0] fetch_antenna;
    logic       fetch_finished;
    logic       fetch_slot_end;
    logic       read_active;
    logic [2:0] read_count;
    logic       read_interleaved;
    logic       read_trigger;
    logic       read_second;
    logic [1:0] read_word;
    logic       fetch_valid_1;
    logic [7:0] fetch_select_1;
    logic [7:0] load_word;

    assign fetch_slot_end = fetch_antenna == 3'd7 && fetch_i == 4'd15 && fetch_j == 4'd15;
    assign read_trigger   = running && !fetch_finished && issue_chip == (issue_long ? 5'd14 : 5'd1);
    assign read_second    = read_interleaved ? read_count[0] : read_count[2];
    assign read_word      = read_interleaved ? read_count[2:1] : read_count[1:0];

    assign tap_req  = read_active;
    assign tap_addr = {fetch_antenna, read_second ? fetch_j : fetch_i, read_word};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_i          <= '0;
            fetch_j          <= '0;
            fetch_antenna    <= '0;
            fetch_finished   <= 1'b0;
            read_active      <= 1'b0;
            read_count       <= '0;
            read_interleaved <= 1'b0;
        end else begin
            if (phase == IDLE && start) begin
                fetch_i          <= '0;
                fetch_j          <= '0;
                fetch_antenna    <= '0;
                fetch_finished   <= 1'b0;
                read_active      <= 1'b1;
                read_count       <= '0;
                read_interleaved <= 1'b0;
            end else begin
                if (read_active) begin
                    read_count <= read_count + 3'd1;
                    if (read_count == 3'd7) begin
                        read_active   <= 1'b0;
                        fetch_antenna <= fetch_antenna + 3'd1;
                        if (fetch_slot_end)
                            fetch_finished <= 1'b1;
                        if (fetch_antenna == 3'd7) begin
                            fetch_j <= fetch_j + 4'd1;
                            if (fetch_j == 4'd15)
                                fetch_i <= fetch_i + 4'd1;
                        end
                    end
                end
                if (read_trigger) begin
                    read_active      <= 1'b1;
                    read_count       <= '0;
                    read_interleaved <= issue_long;
                end
            end
        end
    end

    // Word enables, registered to meet the read data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid_1  <= 1'b0;
            fetch_select_1 <= '0;
            load_word      <= '0;
        end else begin
            fetch_valid_1  <= read_active;
            fetch_select_1 <= 8'd1 << {read_second, read_word};
            load_word      <= fetch_valid_1 ? fetch_select_1 : 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Tap registers
    // ------------------------------------------------------------------------

    logic [7:0][11:0] tap_i_re;
    logic [7:0][11:0] tap_i_im;
    logic [7:0][11:0] tap_j_re;
    logic [7:0][11:0] tap_j_im;

    always_ff @(posedge clk) begin
        for (int r = 0; r < 4; r++) begin
            if (load_word[r]) begin
                tap_i_re[2 * r]     <= tap_rdata[11:0];
                tap_i_im[2 * r]     <= tap_rdata[23:12];
                tap_i_re[2 * r + 1] <= tap_rdata[35:24];
                tap_i_im[2 * r + 1] <= tap_rdata[47:36];
            end
            if (load_word[4 + r]) begin
                tap_j_re[2 * r]     <= tap_rdata[11:0];
                tap_j_im[2 * r]     <= tap_rdata[23:12];
                tap_j_re[2 * r + 1] <= tap_rdata[35:24];
                tap_j_im[2 * r + 1] <= tap_rdata[47:36];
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

    // The counts carry the rounding half of rnd(x, 2) as a bias of 2
    always_comb begin
        negative_count_a_next = 4'd2;
        negative_count_b_next = 4'd2;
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
    // is added once. Each term is offset by 2048 to make it unsigned, and the
    // top bits of the count word take back 8 x 2048. The eight terms and the
    // count are reduced to carry-save form here and added in the next stage.

    logic [15:0] spread_a_re_sum;
    logic [15:0] spread_a_re_carry;
    logic [15:0] spread_a_im_sum;
    logic [15:0] spread_a_im_carry;
    logic [15:0] spread_b_re_sum;
    logic [15:0] spread_b_re_carry;
    logic [15:0] spread_b_im_sum;
    logic [15:0] spread_b_im_carry;

    function automatic logic [31:0] spread_reduce(input logic [7:0][11:0] taps,
                                                  input logic [7:0]  use_mask,
                                                  input logic [7:0]  negative,
                                                  input logic [3:0]  count);
        logic [15:0] terms [8];
        logic [11:0] masked;
        logic [31:0] level_a;
        logic [31:0] level_b;
        logic [31:0] level_c;
        logic [31:0] level_d;
        logic [31:0] level_e;
        logic [31:0] level_f;
        logic [31:0] level_g;
        for (int p = 0; p < 8; p++) begin
            masked   = {12{use_mask[p]}} & (taps[p] ^ {12{negative[p]}});
            terms[p] = 16'({!masked[11], masked[10:0]});
        end
        level_a = compress16(terms[0], terms[1], terms[2]);
        level_b = compress16(terms[3], terms[4], terms[5]);
        level_c = compress16(terms[6], terms[7], {4'hc, 8'h00, count});
        level_d = compress16(level_a[15:0], level_a[31:16], level_b[15:0]);
        level_e = compress16(level_b[31:16], level_c[15:0], level_c[31:16]);
        level_f = compress16(level_d[15:0], level_d[31:16], level_e[15:0]);
        level_g = compress16(level_f[15:0], level_f[31:16], level_e[31:16]);
        return level_g;
    endfunction

    always_ff @(posedge clk) begin
        {spread_a_re_carry, spread_a_re_sum} <= spread_reduce(tap_i_re, use_a, negative_a, negative_count_a);
        {spread_a_im_carry, spread_a_im_sum} <= spread_reduce(tap_i_im, use_a, negative_a, negative_count_a);
        {spread_b_re_carry, spread_b_re_sum} <= spread_reduce(tap_j_re, use_b, negative_b, negative_count_b);
        {spread_b_im_carry, spread_b_im_sum} <= spread_reduce(tap_j_im, use_b, negative_b, negative_count_b);
    end

    // ------------------------------------------------------------------------
    // Spread chips
    // ------------------------------------------------------------------------

    logic signed [11:0] chip_a_re;
    logic signed [11:0] chip_a_im;
    logic signed [11:0] chip_b_re;
    logic signed [11:0] chip_b_im;

    always_ff @(posedge clk) begin
        chip_a_re <= spread_saturate(spread_a_re_sum + spread_a_re_carry);
        chip_a_im <= spread_saturate(spread_a_im_sum + spread_a_im_carry);
        chip_b_re <= spread_saturate(spread_b_re_sum + spread_b_re_carry);
        chip_b_im <= spread_saturate(spread_b_im_sum + spread_b_im_carry);
    end

    // ------------------------------------------------------------------------
    // Control pipeline
    // ------------------------------------------------------------------------

    logic [FLAGS-1:0] issue_flags;
    logic [FLAGS-1:0] stage_flags [1:STAGES];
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
            for (int s = 1; s <= STAGES; s++)
                stage_flags[s] <= '0;
        end else begin
            stage_flags[1] <= issue_flags;
            for (int s = 2; s <= STAGES; s++)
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
    // Hold line and operands
    // ------------------------------------------------------------------------

    // Chips 0 to 6 of channel b are kept in the hold line in long windows and
    // replayed against chips 16 to 22 of channel a for R+1.

    logic [23:0]        hold_line [7];
    logic               hold_shift;
    logic               hold_read;
    logic signed [11:0] late_re;
    logic signed [11:0] late_im;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_shift <= 1'b0;
            hold_read  <= 1'b0;
        end else begin
            hold_shift <= stage_flags[2][FLAG_HOLD_CAPTURE] || stage_flags[2][FLAG_HOLD_READ];
            hold_read  <= stage_flags[2][FLAG_HOLD_READ];
        end
    end

    always_ff @(posedge clk) begin
        if (hold_shift) begin
            hold_line[0] <= {chip_b_im, chip_b_re};
            for (int n = 1; n < 7; n++)
                hold_line[n] <= hold_line[n - 1];
        end
    end

    assign late_re = hold_read ? hold_line[6][11:0] : chip_b_re;
    assign late_im = hold_read ? hold_line[6][23:12] : chip_b_im;

    // conj(x) * y takes three multiplies:
    //   k1 = y.re (x.re - x.im), k2 = x.re (y.im - y.re), k3 = x.im (y.re + y.im)
    //   re = k1 + k3, im = k1 + k2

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

    // ------------------------------------------------------------------------
    // Complex products
    // ------------------------------------------------------------------------

    // The products stay in carry-save form until the next stage. The sum of
    // each part lies within 2^23, so 25 bits hold it exactly and the 16-bit
    // saturation of the product never acts.

    localparam logic [24:0] ROUND_HALF = 25'd512;

    logic [24:0] r0_re_sum;
    logic [24:0] r0_re_carry;
    logic [24:0] r0_im_sum;
    logic [24:0] r0_im_carry;
    logic [24:0] rp_re_sum;
    logic [24:0] rp_re_carry;
    logic [24:0] rp_im_sum;
    logic [24:0] rp_im_carry;

    function automatic logic [99:0] complex_product(input logic signed [11:0] x_real,
                                                    input logic signed [11:0] x_imaginary,
                                                    input logic signed [12:0] x_diff,
                                                    input logic signed [11:0] y_real,
                                                    input logic signed [12:0] y_diff,
                                                    input logic signed [12:0] y_total);
        logic [49:0] k1;
        logic [49:0] k2;
        logic [49:0] k3;
        logic [49:0] real_first;
        logic [49:0] real_part;
        logic [49:0] imaginary_first;
        logic [49:0] imaginary_part;
        k1              = booth_product(y_real, x_diff, ROUND_HALF);
        k2              = booth_product(x_real, y_diff, 25'd0);
        k3              = booth_product(x_imaginary, y_total, 25'd0);
        real_first      = compress(k1[24:0], k1[49:25], k3[24:0]);
        real_part       = compress(real_first[24:0], real_first[49:25], k3[49:25]);
        imaginary_first = compress(k1[24:0], k1[49:25], k2[24:0]);
        imaginary_part  = compress(imaginary_first[24:0], imaginary_first[49:25], k2[49:25]);
        return {imaginary_part, real_part};
    endfunction

    always_ff @(posedge clk) begin
        {r0_im_carry, r0_im_sum, r0_re_carry, r0_re_sum} <=
            complex_product(x_re, x_im, x_difference, y_r0_re, y_r0_difference, y_r0_sum);
        {rp_im_carry, rp_im_sum, rp_re_carry, rp_re_sum} <=
            complex_product(x_re, x_im, x_difference, y_rp_re, y_rp_difference, y_rp_sum);
    end

    // Products are cleared outside their sums, so the accumulators need no
    // hold multiplexer.

    logic [24:0]        r0_re_total;
    logic [24:0]        r0_im_total;
    logic [24:0]        rp_re_total;
    logic [24:0]        rp_im_total;
    logic signed [14:0] product_r0_re;
    logic signed [14:0] product_r0_im;
    logic signed [14:0] product_rp_re;
    logic signed [14:0] product_rp_im;

    assign r0_re_total = r0_re_sum + r0_re_carry;
    assign r0_im_total = r0_im_sum + r0_im_carry;
    assign rp_re_total = rp_re_sum + rp_re_carry;
    assign rp_im_total = rp_im_sum + rp_im_carry;

    always_ff @(posedge clk) begin
        product_r0_re <= stage_flags[5][FLAG_R0_VALID] ? r0_re_total[24:10] : 15'sd0;
        product_r0_im <= stage_flags[5][FLAG_R0_VALID] ? r0_im_total[24:10] : 15'sd0;
        product_rp_re <= stage_flags[5][FLAG_RP_VALID] ? rp_re_total[24:10] : 15'sd0;
        product_rp_im <= stage_flags[5][FLAG_RP_VALID] ? rp_im_total[24:10] : 15'sd0;
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    // The first term of a sum is added to zero, which loads it unchanged
    logic signed [17:0] acc_r0_re;
    logic signed [17:0] acc_r0_im;
    logic signed [17:0] acc_rp_re;
    logic signed [17:0] acc_rp_im;

    always_ff @(posedge clk) begin
        acc_r0_re <= accumulate(stage_flags[6][FLAG_R0_FIRST] ? 18'sd0 : acc_r0_re, product_r0_re);
        acc_r0_im <= accumulate(stage_flags[6][FLAG_R0_FIRST] ? 18'sd0 : acc_r0_im, product_r0_im);
        acc_rp_re <= accumulate(stage_flags[6][FLAG_RP_FIRST] ? 18'sd0 : acc_rp_re, product_rp_re);
        acc_rp_im <= accumulate(stage_flags[6][FLAG_RP_FIRST] ? 18'sd0 : acc_rp_im, product_rp_im);
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    logic signed [11:0] result_r0_re;
    logic signed [11:0] result_r0_im;
    logic signed [11:0] result_rp_re;
    logic signed [11:0] result_rp_im;

    always_ff @(posedge clk) begin
        if (stage_flags[7][FLAG_FINISH]) begin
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
            if (stage_flags[STAGES][FLAG_FINISH]) begin
                write_active <= 1'b1;
                write_step   <= stage_flags[STAGES][FLAG_FINISH_R0] ? 2'd0 : 2'd2;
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
