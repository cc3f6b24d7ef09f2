// ============================================================================
// jd_cancel_lane.sv    One cancellation lane of the joint detector
// ============================================================================

module jd_cancel_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               nb_valid,
    input  logic               nb_first,
    input  logic               nb_last,
    input  logic               nb_self,
    input  logic        [23:0] field,
    input  logic signed [5:0]  mean_re,
    input  logic signed [5:0]  mean_im,
    input  logic        [5:0]  variance,
    input  logic signed [13:0] mf_re,
    input  logic signed [13:0] mf_im,
    output logic               res_valid,
    output logic signed [13:0] res_re,
    output logic signed [13:0] res_im,
    output logic        [15:0] res_pwr,
    output logic signed [11:0] res_rkk
);

    // Cycles from nb_last at the inputs to res_valid
    localparam int LATENCY = 5;

    // ------------------------------------------------------------------------
    // Rounding and saturation
    // ------------------------------------------------------------------------

    function automatic logic signed [13:0] sat14(input logic signed [15:0] value);
        if (value > 16'sd8191)
            sat14 = 14'sd8191;
        else if (value < -16'sd8192)
            sat14 = -14'sd8192;
        else
            sat14 = value[13:0];
    endfunction

    // Square of a signed value, so only the upper triangle of partial products
    // is built. Each cross product enters once at double weight, and the row
    // of the sign bit is subtracted.
    function automatic logic [22:0] square(input logic [11:0] value);
        logic [22:0] low;
        logic [22:0] total;
        low   = {12'd0, value[10:0]};
        total = {value[11], 22'd0} - ((value[11] ? low : 23'd0) << 12);
        for (int i = 0; i < 11; i++) begin
            total = total + ((value[i] ? ((low >> (i + 1)) << 2) | 23'd1 : 23'd0) << (2 * i));
        end
        square = total;
    endfunction

    function automatic logic [13:0] satu14(input logic [15:0] value);
        if (value > 16'd16383)
            satu14 = 14'd16383;
        else
            satu14 = value[13:0];
    endfunction

    // ------------------------------------------------------------------------
    // Term flags
    // ------------------------------------------------------------------------

    logic [2:0]         valid_pipe;
    logic [2:0]         self_pipe;
    logic [3:0]         first_pipe;
    logic [LATENCY-1:0] last_pipe;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= '0;
            self_pipe  <= '0;
            first_pipe <= '0;
            last_pipe  <= '0;
        end else begin
            valid_pipe <= {valid_pipe[1:0], nb_valid};
            self_pipe  <= {self_pipe[1:0], nb_valid & nb_self};
            first_pipe <= {first_pipe[2:0], nb_valid & nb_first};
            last_pipe  <= {last_pipe[LATENCY-2:0], nb_valid & nb_last};
        end
    end

    assign res_valid = last_pipe[LATENCY-1];

    // ------------------------------------------------------------------------
    // Field and broadcast registers
    // ------------------------------------------------------------------------

    logic signed [11:0] corr_re;
    logic signed [11:0] corr_im;
    logic signed [5:0]  neighbour_re;
    logic signed [5:0]  neighbour_im;
    logic        [5:0]  variance_1;
    logic        [5:0]  variance_2;
    logic        [5:0]  variance_3;
    logic signed [13:0] mf_hold_re;
    logic signed [13:0] mf_hold_im;
    logic signed [11:0] rkk;

    always_ff @(posedge clk) begin
        corr_re      <= field[11:0];
        corr_im      <= field[23:12];
        neighbour_re <= mean_re;
        neighbour_im <= mean_im;
        variance_1   <= variance;
        variance_2   <= variance_1;
        variance_3   <= variance_2;
    end

    // The MF value is taken with the first term and held for the whole group
    always_ff @(posedge clk) begin
        if (nb_valid && nb_first) begin
            mf_hold_re <= mf_re;
            mf_hold_im <= mf_im;
        end
    end

    always_ff @(posedge clk) begin
        if (self_pipe[0])
            rkk <= corr_re;
    end

    assign res_rkk = rkk;

    // ------------------------------------------------------------------------
    // Complex product
    // ------------------------------------------------------------------------

    logic signed [17:0] prod_rr;
    logic signed [17:0] prod_ii;
    logic signed [17:0] prod_ri;
    logic signed [17:0] prod_ir;
    logic signed [18:0] sum_re;
    logic signed [18:0] sum_im;
    logic signed [15:0] round_re;
    logic signed [15:0] round_im;
    logic signed [13:0] product_re;
    logic signed [13:0] product_im;

    // Partial products
    always_ff @(posedge clk) begin
        prod_rr <= corr_re * neighbour_re;
        prod_ii <= corr_im * neighbour_im;
        prod_ri <= corr_re * neighbour_im;
        prod_ir <= corr_im * neighbour_re;
    end

    // Sums, rounding and saturation
    assign sum_re   = 19'(prod_rr) - 19'(prod_ii) + 19'sd4;
    assign sum_im   = 19'(prod_ri) + 19'(prod_ir) + 19'sd4;
    assign round_re = 16'(sum_re >>> 3);
    assign round_im = 16'(sum_im >>> 3);

    always_ff @(posedge clk) begin
        product_re <= sat14(round_re);
        product_im <= sat14(round_im);
    end

    // ------------------------------------------------------------------------
    // Power term
    // ------------------------------------------------------------------------

    logic        [22:0] square_re;
    logic        [22:0] square_im;
    logic [23:0] energy_sum;
    logic [13:0] energy;
    logic [19:0] weight_product;
    logic [13:0] weight_round;

    // Squares
    always_ff @(posedge clk) begin
        square_re <= square(corr_re);
        square_im <= square(corr_im);
    end

    // Energy of the correlation
    assign energy_sum = 24'(square_re) + 24'(square_im) + 24'd128;

    always_ff @(posedge clk) begin
        energy <= satu14(16'(energy_sum >> 8));
    end

    // Variance weighting
    // The product stays below 2^20 because the variance is at most 63, so the
    // weight never reaches the 14-bit clamp and none is built.
    assign weight_product = energy * variance_3 + 20'd32;
    assign weight_round   = 14'(weight_product >> 6);

    // ------------------------------------------------------------------------
    // Terms into the accumulators
    // ------------------------------------------------------------------------

    logic               keep_term;
    logic signed [13:0] term_re;
    logic signed [13:0] term_im;
    logic        [13:0] term_pwr;

    // Clear on the own symbol and on idle cycles, so that the accumulators
    // hold without an enable in their loop.
    assign keep_term = valid_pipe[2] & ~self_pipe[2];

    always_ff @(posedge clk) begin
        if (keep_term) begin
            term_re  <= product_re;
            term_im  <= product_im;
            term_pwr <= weight_round;
        end else begin
            term_re  <= '0;
            term_im  <= '0;
            term_pwr <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    logic signed [13:0] acc_re;
    logic signed [13:0] acc_im;
    logic        [15:0] acc_pwr;
    logic signed [13:0] base_re;
    logic signed [13:0] base_im;
    logic        [15:0] base_pwr;
    logic signed [14:0] next_re;
    logic signed [14:0] next_im;
    logic        [16:0] next_pwr;

    // Load multiplexer
    assign base_re  = first_pipe[3] ? mf_hold_re : acc_re;
    assign base_im  = first_pipe[3] ? mf_hold_im : acc_im;
    assign base_pwr = first_pipe[3] ? 16'd0 : acc_pwr;

    assign next_re  = 15'(base_re) - 15'(term_re);
    assign next_im  = 15'(base_im) - 15'(term_im);
    assign next_pwr = 17'(base_pwr) + 17'(term_pwr);

    always_ff @(posedge clk) begin
        acc_re  <= sat14(16'(next_re));
        acc_im  <= sat14(16'(next_im));
        acc_pwr <= next_pwr[16] ? 16'hFFFF : next_pwr[15:0];
    end

    assign res_re  = acc_re;
    assign res_im  = acc_im;
    assign res_pwr = acc_pwr;

endmodule
