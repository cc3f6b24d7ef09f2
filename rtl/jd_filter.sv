// ============================================================================
// jd_filter.sv    Gain reciprocal and extrinsic LLRs of a group
// ============================================================================

module jd_filter #(
    parameter int LANES = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic [11:0]          noise,
    input  logic                 res_valid,
    input  logic [LANES*14-1:0]  res_re,
    input  logic [LANES*14-1:0]  res_im,
    input  logic [LANES*16-1:0]  res_pwr,
    input  logic [LANES*12-1:0]  res_rkk,
    output logic                 ext_valid,
    output logic [23:0]          ext_data
);

    localparam int WORDS      = LANES / 2;
    localparam int WORD_BITS  = (WORDS > 1) ? $clog2(WORDS) : 1;
    localparam int COMPONENTS = 2 * LANES;

    // Phases of a word. Every step of the odd symbol runs one phase after
    // the same step of the even symbol.
    localparam logic [4:0] PHASE_LAST_NOISE   = 5'd1;
    localparam logic [4:0] PHASE_DENOMINATOR  = 5'd1;
    localparam logic [4:0] PHASE_LOAD         = 5'd2;
    localparam logic [4:0] PHASE_ROUND_DIGIT  = 5'd6;
    localparam logic [4:0] PHASE_EVEN_GAIN    = 5'd10;
    localparam logic [4:0] PHASE_FIRST_LLR    = 5'd11;
    localparam logic [4:0] PHASE_ODD_GAIN     = 5'd12;
    localparam logic [4:0] PHASE_LAST_PRODUCT = 5'd14;
    localparam logic [4:0] PHASE_LAST_CARRY   = 5'd15;
    localparam logic [4:0] PHASE_LAST_LLR     = 5'd16;

    function automatic logic [11:0] clamp_gain(input logic [22:0] product);
        clamp_gain = (product[22:20] != 3'd0) ? 12'd4095 : product[19:8];
    endfunction

    // Subtraction as two 9-bit halves, the upper one formed for both
    // borrows. The upper subtrahend plus one comes from a register of its
    // own, because synthesis folds the two upper halves back into one long
    // borrow chain when both are derived from the same subtrahend. Bit 18 of
    // the result is set when the minuend is not below the subtrahend.
    function automatic logic [18:0] subtract_split(
        input logic [17:0] minuend,
        input logic [17:0] subtrahend,
        input logic [9:0]  upper_plus_one
    );
        logic [9:0] low;
        logic [9:0] high_clear;
        logic [9:0] high_borrow;
        low         = {1'b0, minuend[8:0]} - {1'b0, subtrahend[8:0]};
        high_clear  = {1'b0, minuend[17:9]} - {1'b0, subtrahend[17:9]};
        high_borrow = {1'b0, minuend[17:9]} - upper_plus_one;
        if (low[9])
            subtract_split = {~high_borrow[9], high_borrow[8:0], low[8:0]};
        else
            subtract_split = {~high_clear[9], high_clear[8:0], low[8:0]};
    endfunction

    // Carry-save adder, carry in the upper 27 bits
    function automatic logic [53:0] compress(
        input logic [26:0] a,
        input logic [26:0] b,
        input logic [26:0] c
    );
        logic [26:0] sum;
        logic [26:0] carry;
        sum     = a ^ b ^ c;
        carry   = (a & b) | (a & c) | (b & c);
        compress = {carry << 1, sum};
    endfunction

    // ------------------------------------------------------------------------
    // Word sequence
    // ------------------------------------------------------------------------

    logic                 busy;
    logic [4:0]           phase;
    logic [WORD_BITS-1:0] word;
    logic                 word_done;
    logic                 word_last;
    logic                 noise_phase;
    logic                 denominator_phase;
    logic                 llr_phase;
    logic                 shift_phase;

    assign word_done         = busy && (phase == PHASE_LAST_LLR);
    assign word_last         = WORDS == 1 || word == WORD_BITS'(WORDS - 1);
    assign noise_phase       = busy && (phase <= PHASE_LAST_NOISE);
    assign denominator_phase = busy && (phase >= PHASE_DENOMINATOR) && (phase <= PHASE_DENOMINATOR + 5'd1);
    assign llr_phase         = busy && (phase >= PHASE_FIRST_LLR) && (phase <= PHASE_LAST_PRODUCT);
    assign shift_phase       = busy && (phase > PHASE_FIRST_LLR + 5'd1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy  <= 1'b0;
            phase <= '0;
            word  <= '0;
        end else if (res_valid) begin
            busy  <= 1'b1;
            phase <= '0;
            word  <= '0;
        end else if (word_done) begin
            busy  <= !word_last;
            phase <= '0;
            word  <= word + 1'b1;
        end else if (busy) begin
            phase <= phase + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ext_valid <= 1'b0;
        end else begin
            ext_valid <= word_done;
        end
    end

    // ------------------------------------------------------------------------
    // Lane capture
    // ------------------------------------------------------------------------

    logic [11:0]        noise_held;
    logic [15:0]        symbol_pwr [LANES];
    logic [10:0]        symbol_r   [LANES];
    logic signed [13:0] component  [COMPONENTS];

    // The noise variance is held here because its source register is placed
    // far from the filter. It is stable for the whole slot.
    always_ff @(posedge clk) begin
        if (res_valid) begin
            noise_held <= noise;
        end
    end

    // Symbols and LLR components are held as queues in the order of use, so
    // the denominator and the LLR multiplier always read the head.
    always_ff @(posedge clk) begin
        if (res_valid) begin
            for (int l = 0; l < LANES; l++) begin
                symbol_r[l] <= res_rkk[l*12 + 11] ? 11'd0 : res_rkk[l*12 +: 11];
            end
        end else if (noise_phase) begin
            for (int l = 0; l < LANES - 1; l++) begin
                symbol_r[l] <= symbol_r[l + 1];
            end
        end
    end

    // The power is used one phase after r
    always_ff @(posedge clk) begin
        if (res_valid) begin
            for (int l = 0; l < LANES; l++) begin
                symbol_pwr[l] <= res_pwr[l*16 +: 16];
            end
        end else if (denominator_phase) begin
            for (int l = 0; l < LANES - 1; l++) begin
                symbol_pwr[l] <= symbol_pwr[l + 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (res_valid) begin
            for (int l = 0; l < LANES; l++) begin
                component[2*l]     <= res_re[l*14 +: 14];
                component[2*l + 1] <= res_im[l*14 +: 14];
            end
        end else if (llr_phase) begin
            for (int c = 0; c < COMPONENTS - 1; c++) begin
                component[c] <= component[c + 1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Denominator
    // ------------------------------------------------------------------------

    logic [17:0] noise_low;
    logic [16:0] noise_high;
    logic [24:0] denominator_sum;
    logic [15:0] denominator;

    // Noise product in two halves of r
    always_ff @(posedge clk) begin
        if (noise_phase) begin
            noise_low  <= noise_held * symbol_r[0][5:0];
            noise_high <= noise_held * symbol_r[0][10:6];
        end
    end

    // Adding pwr above the rounding point is exact, so one sum serves both
    // the rounding of N0 * r and the addition of the power. The rounding
    // constant 8 takes the empty low bits of the power.
    assign denominator_sum = {5'd0, symbol_pwr[0], 4'd8} + {7'd0, noise_low} + {2'd0, noise_high, 6'd0};
    assign denominator     = (denominator_sum[24:20] != 5'd0) ? 16'hFFFF : denominator_sum[19:4];

    // ------------------------------------------------------------------------
    // Restoring dividers and gain
    // ------------------------------------------------------------------------

    logic [22:0] gain_product [2];

    // 2^20 / D is formed as 256 * 2^12 / D, so the remainder starts at 256
    // and zeros are shifted in, two quotient bits a cycle. For D up to 256
    // (D = 0 included) the remainder never drops below D within the twelve
    // steps, so every bit is 1 and the quotient is 4095 without a clamp.
    // This holds for each of those 257 values of D.
    //
    // r * q is built from the digits one cycle behind them, most significant
    // first. The rounding constant of the gain (128) enters as 2 with the
    // digit of quotient bits 7 and 6.
    for (genvar s = 0; s < 2; s++) begin : g_symbol
        logic [15:0] divisor;
        logic [17:0] divisor_triple;
        logic [9:0]  upper_1;
        logic [9:0]  upper_2;
        logic [9:0]  upper_3;
        logic [17:0] triple_next;
        logic [15:0] remainder;
        logic [10:0] r_single;
        logic [12:0] r_triple;
        logic [12:0] gain_term;
        logic [22:0] gain_next;
        logic [1:0]  digit;
        logic        take_denominator;
        logic        load;
        logic        step;
        logic        accumulate;
        logic        round;
        logic [17:0] remainder_4;
        logic [18:0] less_1;
        logic [18:0] less_2;
        logic [18:0] less_3;
        logic        bit_high;
        logic        bit_low;

        assign take_denominator = busy && (phase == PHASE_DENOMINATOR + 5'(s));
        assign load             = busy && (phase == PHASE_LOAD + 5'(s));
        assign step             = busy && (phase > PHASE_LOAD + 5'(s)) && (phase <= PHASE_LOAD + 5'(s + 6));
        assign accumulate       = busy && (phase > PHASE_LOAD + 5'(s + 1)) && (phase <= PHASE_LOAD + 5'(s + 7));
        assign round            = phase == PHASE_ROUND_DIGIT + 5'(s);

        // Both quotient bits of a digit are decided from 4R - D, 4R - 2D and
        // 4R - 3D in parallel, to avoid two subtractions in series.
        assign remainder_4 = {remainder, 2'b00};
        assign less_1      = subtract_split(remainder_4, {2'b00, divisor}, upper_1);
        assign less_2      = subtract_split(remainder_4, {1'b0, divisor, 1'b0}, upper_2);
        assign less_3      = subtract_split(remainder_4, divisor_triple, upper_3);
        assign bit_high    = less_2[18];
        assign bit_low     = bit_high ? less_3[18] : less_1[18];

        always_ff @(posedge clk) begin
            if (take_denominator) begin
                divisor <= denominator;
            end
        end

        // Upper subtrahends plus one
        assign triple_next = {2'b00, divisor} + {1'b0, divisor, 1'b0} + 18'd512;

        always_ff @(posedge clk) begin
            if (load) begin
                upper_1 <= {3'b000, divisor[15:9]} + 10'd1;
                upper_2 <= {2'b00, divisor[15:8]} + 10'd1;
                upper_3 <= {1'b0, triple_next[17:9]};
            end
        end

        always_ff @(posedge clk) begin
            if (load) begin
                divisor_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
                remainder      <= 16'd256;
            end else if (step) begin
                digit <= {bit_high, bit_low};
                case ({bit_high, bit_low})
                    2'd0:    remainder <= remainder_4[15:0];
                    2'd1:    remainder <= less_1[15:0];
                    2'd2:    remainder <= less_2[15:0];
                    default: remainder <= less_3[15:0];
                endcase
            end
        end

        always_ff @(posedge clk) begin
            if (noise_phase && (phase == 5'(s))) begin
                r_single <= symbol_r[0];
                r_triple <= {2'b00, symbol_r[0]} + {1'b0, symbol_r[0], 1'b0};
            end
        end

        // Product of r and the quotient
        always_comb begin
            case (digit)
                2'd0:    gain_term = 13'd0;
                2'd1:    gain_term = {2'b00, r_single};
                2'd2:    gain_term = {1'b0, r_single, 1'b0};
                default: gain_term = r_triple;
            endcase
        end

        assign gain_next = {gain_product[s][20:0], round, 1'b0} + {10'd0, gain_term};

        always_ff @(posedge clk) begin
            if (load) begin
                gain_product[s] <= '0;
            end else if (accumulate) begin
                gain_product[s] <= gain_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Extrinsic LLRs
    // ------------------------------------------------------------------------

    logic        [11:0] llr_gain;
    logic        [26:0] llr_rows [13];
    logic        [26:0] llr_level_1 [9];
    logic        [26:0] llr_level_2 [6];
    logic        [26:0] llr_level_3 [4];
    logic        [26:0] llr_level_4 [3];
    logic        [53:0] llr_level_5;
    logic        [26:0] llr_save_sum;
    logic        [26:0] llr_save_carry;
    logic        [16:0] llr_low_sum;
    logic               llr_low_carry;
    logic        [10:0] llr_high_sum;
    logic        [10:0] llr_high_carry;
    logic signed [10:0] llr_high;
    logic signed [5:0]  llr;
    logic               carry_phase;

    assign carry_phase = busy && (phase > PHASE_FIRST_LLR) && (phase <= PHASE_LAST_CARRY);

    always_ff @(posedge clk) begin
        if (phase == PHASE_EVEN_GAIN) begin
            llr_gain <= clamp_gain(gain_product[0]);
        end else if (phase == PHASE_ODD_GAIN) begin
            llr_gain <= clamp_gain(gain_product[1]);
        end
    end

    // Product rows in Baugh-Wooley form. Each row carries its sign bit
    // inverted, and the constant row holds the rounding term 2^15 less
    // 2^13 + ... + 2^24, modulo 2^27.
    always_comb begin
        for (int i = 0; i < 12; i++) begin
            llr_rows[i] = 27'({~(llr_gain[i] & component[0][13]), component[0][12:0] & {13{llr_gain[i]}}}) << i;
        end
        llr_rows[12] = 27'h600A000;
    end

    // Carry-save tree
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            {llr_level_1[2*i + 1], llr_level_1[2*i]} = compress(llr_rows[3*i], llr_rows[3*i + 1], llr_rows[3*i + 2]);
        end
        llr_level_1[8] = llr_rows[12];
        for (int i = 0; i < 3; i++) begin
            {llr_level_2[2*i + 1], llr_level_2[2*i]} = compress(llr_level_1[3*i], llr_level_1[3*i + 1], llr_level_1[3*i + 2]);
        end
        for (int i = 0; i < 2; i++) begin
            {llr_level_3[2*i + 1], llr_level_3[2*i]} = compress(llr_level_2[3*i], llr_level_2[3*i + 1], llr_level_2[3*i + 2]);
        end
        {llr_level_4[1], llr_level_4[0]} = compress(llr_level_3[0], llr_level_3[1], llr_level_3[2]);
        llr_level_4[2] = llr_level_3[3];
        llr_level_5 = compress(llr_level_4[0], llr_level_4[1], llr_level_4[2]);
    end

    // Components leave in the order I, Q of the even code, then of the odd.
    // The product stays in carry-save form for a stage, then the low 16 bits
    // give only their carry, and the upper 11 bits are added last.
    always_ff @(posedge clk) begin
        if (llr_phase) begin
            llr_save_sum   <= llr_level_5[26:0];
            llr_save_carry <= llr_level_5[53:27];
        end
    end

    assign llr_low_sum = {1'b0, llr_save_sum[15:0]} + {1'b0, llr_save_carry[15:0]};

    always_ff @(posedge clk) begin
        if (carry_phase) begin
            llr_low_carry  <= llr_low_sum[16];
            llr_high_sum   <= llr_save_sum[26:16];
            llr_high_carry <= llr_save_carry[26:16];
        end
    end

    assign llr_high = llr_high_sum + llr_high_carry + 11'(llr_low_carry);

    assign llr = (llr_high > 11'sd31)  ?  6'sd31 :
                 (llr_high < -11'sd32) ? -6'sd32 :
                 llr_high[5:0];

    always_ff @(posedge clk) begin
        if (shift_phase) begin
            ext_data <= {llr, ext_data[23:6]};
        end
    end

endmodule
