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
    localparam logic [3:0] PHASE_LAST_NOISE   = 4'd1;
    localparam logic [3:0] PHASE_LOAD         = 4'd1;
    localparam logic [3:0] PHASE_ROUND_DIGIT  = 4'd5;
    localparam logic [3:0] PHASE_EVEN_GAIN    = 4'd8;
    localparam logic [3:0] PHASE_FIRST_LLR    = 4'd9;
    localparam logic [3:0] PHASE_ODD_GAIN     = 4'd10;
    localparam logic [3:0] PHASE_LAST_PRODUCT = 4'd12;
    localparam logic [3:0] PHASE_LAST_LLR     = 4'd13;

    function automatic logic [11:0] clamp_gain(input logic [22:0] product);
        clamp_gain = (product[22:20] != 3'd0) ? 12'd4095 : product[19:8];
    endfunction

    // ------------------------------------------------------------------------
    // Word sequence
    // ------------------------------------------------------------------------

    logic                 busy;
    logic [3:0]           phase;
    logic [WORD_BITS-1:0] word;
    logic                 word_done;
    logic                 word_last;
    logic                 noise_phase;
    logic                 load_phase;
    logic                 llr_phase;
    logic                 shift_phase;

    assign word_done     = busy && (phase == PHASE_LAST_LLR);
    assign word_last     = WORDS == 1 || word == WORD_BITS'(WORDS - 1);
    assign noise_phase   = busy && (phase <= PHASE_LAST_NOISE);
    assign load_phase    = busy && (phase >= PHASE_LOAD) && (phase <= PHASE_LOAD + 4'd1);
    assign llr_phase     = busy && (phase >= PHASE_FIRST_LLR) && (phase <= PHASE_LAST_PRODUCT);
    assign shift_phase   = busy && (phase > PHASE_FIRST_LLR);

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

    logic [15:0]        symbol_pwr [LANES];
    logic [10:0]        symbol_r   [LANES];
    logic signed [13:0] component  [COMPONENTS];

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
        end else if (load_phase) begin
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

    logic [22:0] noise_product;
    logic [24:0] denominator_sum;
    logic [15:0] denominator;
    logic [17:0] denominator_triple;

    // Noise product
    always_ff @(posedge clk) begin
        if (noise_phase) begin
            noise_product <= noise * symbol_r[0];
        end
    end

    // Adding pwr above the rounding point is exact, so one sum serves both
    // the rounding of N0 * r and the addition of the power.
    assign denominator_sum    = {5'd0, symbol_pwr[0], 4'd0} + 25'(noise_product) + 25'd8;
    assign denominator        = (denominator_sum[24:20] != 5'd0) ? 16'hFFFF : denominator_sum[19:4];
    assign denominator_triple = {2'b00, denominator} + {1'b0, denominator, 1'b0};

    // ------------------------------------------------------------------------
    // Restoring dividers and gain
    // ------------------------------------------------------------------------

    logic [22:0] gain_product [2];
    logic [22:0] gain_next    [2];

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
        logic [15:0] remainder;
        logic [10:0] r_single;
        logic [1:0]  digit;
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

        assign load       = busy && (phase == PHASE_LOAD + 4'(s));
        assign step       = busy && (phase > PHASE_LOAD + 4'(s)) && (phase <= PHASE_LOAD + 4'(s + 6));
        assign accumulate = busy && (phase > PHASE_LOAD + 4'(s + 1)) && (phase <= PHASE_LOAD + 4'(s + 7));
        assign round      = phase == PHASE_ROUND_DIGIT + 4'(s);

        // Both quotient bits of a digit are decided from 4R - D, 4R - 2D and
        // 4R - 3D in parallel, to avoid two subtractions in series.
        assign remainder_4 = {remainder, 2'b00};
        assign less_1      = {1'b0, remainder_4} - {3'b000, divisor};
        assign less_2      = {1'b0, remainder_4} - {2'b00, divisor, 1'b0};
        assign less_3      = {1'b0, remainder_4} - {1'b0, divisor_triple};
        assign bit_high    = ~less_2[18];
        assign bit_low     = bit_high ? ~less_3[18] : ~less_1[18];

        always_ff @(posedge clk) begin
            if (load) begin
                divisor        <= denominator;
                divisor_triple <= denominator_triple;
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
            if (noise_phase && (phase == 4'(s))) begin
                r_single <= symbol_r[0];
            end
        end

        // Product of r and the quotient
        assign gain_next[s] = {gain_product[s][20:0], round, 1'b0}
                            + (digit[1] ? {11'd0, r_single, 1'b0} : 23'd0)
                            + (digit[0] ? {12'd0, r_single} : 23'd0);

        always_ff @(posedge clk) begin
            if (load) begin
                gain_product[s] <= '0;
            end else if (accumulate) begin
                gain_product[s] <= gain_next[s];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Extrinsic LLRs
    // ------------------------------------------------------------------------

    logic        [11:0] llr_gain;
    logic signed [12:0] llr_gain_signed;
    logic signed [26:0] llr_sum;
    logic signed [5:0]  llr;

    // The even gain is taken from its last accumulation, the odd one after
    always_ff @(posedge clk) begin
        if (phase == PHASE_EVEN_GAIN) begin
            llr_gain <= clamp_gain(gain_next[0]);
        end else if (phase == PHASE_ODD_GAIN) begin
            llr_gain <= clamp_gain(gain_product[1]);
        end
    end

    // Components leave in the order I, Q of the even code, then of the odd.
    // The product is registered ahead of the clamp to meet the period.
    assign llr_gain_signed = {1'b0, llr_gain};

    always_ff @(posedge clk) begin
        if (llr_phase) begin
            llr_sum <= component[0] * llr_gain_signed + 27'sd32768;
        end
    end

    assign llr = (llr_sum > 27'sd2097151)  ?  6'sd31 :
                 (llr_sum < -27'sd2097152) ? -6'sd32 :
                 llr_sum[21:16];

    always_ff @(posedge clk) begin
        if (shift_phase) begin
            ext_data <= {llr, ext_data[23:6]};
        end
    end

endmodule
