// ============================================================================
// jd_soft_mapper.sv    LLR pair to QPSK soft mean and variance
// ============================================================================

module jd_soft_mapper (
    input  logic              clk,
    input  logic              rst_n,
    input  logic       [23:0] llr_word,
    input  logic              select_odd,
    input  logic              first_pass,
    input  logic              outside,
    output logic signed [5:0] mean_re,
    output logic signed [5:0] mean_im,
    output logic       [5:0]  variance
);

    // ------------------------------------------------------------------------
    // Mean and square tables
    // ------------------------------------------------------------------------

    // Entry holds the mean in bits 10:5 and the rounded square in bits 4:0
    function automatic logic [10:0] table_entry(input logic signed [5:0] llr);
        logic [10:0] entry;
        case (llr)
            -6'sd32: entry = {-6'sd31, 5'd30};
            -6'sd31: entry = {-6'sd31, 5'd30};
            -6'sd30: entry = {-6'sd31, 5'd30};
            -6'sd29: entry = {-6'sd31, 5'd30};
            -6'sd28: entry = {-6'sd31, 5'd30};
            -6'sd27: entry = {-6'sd31, 5'd30};
            -6'sd26: entry = {-6'sd31, 5'd30};
            -6'sd25: entry = {-6'sd31, 5'd30};
            -6'sd24: entry = {-6'sd31, 5'd30};
            -6'sd23: entry = {-6'sd31, 5'd30};
            -6'sd22: entry = {-6'sd31, 5'd30};
            -6'sd21: entry = {-6'sd31, 5'd30};
            -6'sd20: entry = {-6'sd31, 5'd30};
            -6'sd19: entry = {-6'sd30, 5'd28};
            -6'sd18: entry = {-6'sd30, 5'd28};
            -6'sd17: entry = {-6'sd30, 5'd28};
            -6'sd16: entry = {-6'sd30, 5'd28};
            -6'sd15: entry = {-6'sd30, 5'd28};
            -6'sd14: entry = {-6'sd29, 5'd26};
            -6'sd13: entry = {-6'sd29, 5'd26};
            -6'sd12: entry = {-6'sd28, 5'd25};
            -6'sd11: entry = {-6'sd27, 5'd23};
            -6'sd10: entry = {-6'sd26, 5'd21};
            -6'sd9 : entry = {-6'sd25, 5'd20};
            -6'sd8 : entry = {-6'sd24, 5'd18};
            -6'sd7 : entry = {-6'sd22, 5'd15};
            -6'sd6 : entry = {-6'sd20, 5'd13};
            -6'sd5 : entry = {-6'sd17, 5'd9 };
            -6'sd4 : entry = {-6'sd14, 5'd6 };
            -6'sd3 : entry = {-6'sd11, 5'd4 };
            -6'sd2 : entry = {-6'sd8 , 5'd2 };
            -6'sd1 : entry = {-6'sd4 , 5'd1 };
             6'sd0 : entry = { 6'sd0 , 5'd0 };
             6'sd1 : entry = { 6'sd4 , 5'd1 };
             6'sd2 : entry = { 6'sd8 , 5'd2 };
             6'sd3 : entry = { 6'sd11, 5'd4 };
             6'sd4 : entry = { 6'sd14, 5'd6 };
             6'sd5 : entry = { 6'sd17, 5'd9 };
             6'sd6 : entry = { 6'sd20, 5'd13};
             6'sd7 : entry = { 6'sd22, 5'd15};
             6'sd8 : entry = { 6'sd24, 5'd18};
             6'sd9 : entry = { 6'sd25, 5'd20};
             6'sd10: entry = { 6'sd26, 5'd21};
             6'sd11: entry = { 6'sd27, 5'd23};
             6'sd12: entry = { 6'sd28, 5'd25};
             6'sd13: entry = { 6'sd29, 5'd26};
             6'sd14: entry = { 6'sd29, 5'd26};
             6'sd15: entry = { 6'sd30, 5'd28};
             6'sd16: entry = { 6'sd30, 5'd28};
             6'sd17: entry = { 6'sd30, 5'd28};
             6'sd18: entry = { 6'sd30, 5'd28};
             6'sd19: entry = { 6'sd30, 5'd28};
             6'sd20: entry = { 6'sd31, 5'd30};
             6'sd21: entry = { 6'sd31, 5'd30};
             6'sd22: entry = { 6'sd31, 5'd30};
             6'sd23: entry = { 6'sd31, 5'd30};
             6'sd24: entry = { 6'sd31, 5'd30};
             6'sd25: entry = { 6'sd31, 5'd30};
             6'sd26: entry = { 6'sd31, 5'd30};
             6'sd27: entry = { 6'sd31, 5'd30};
             6'sd28: entry = { 6'sd31, 5'd30};
             6'sd29: entry = { 6'sd31, 5'd30};
             6'sd30: entry = { 6'sd31, 5'd30};
             6'sd31: entry = { 6'sd31, 5'd30};
        endcase
        table_entry = entry;
    endfunction

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------

    logic signed [5:0] llr_re;
    logic signed [5:0] llr_im;
    logic       [10:0] entry_re;
    logic       [10:0] entry_im;
    logic       [6:0]  variance_full;

    assign llr_re   = select_odd ? llr_word[17:12] : llr_word[5:0];
    assign llr_im   = select_odd ? llr_word[23:18] : llr_word[11:6];
    assign entry_re = table_entry(llr_re);
    assign entry_im = table_entry(llr_im);

    // Both squares at zero give 64, which is clamped to 63
    assign variance_full = 7'd64 - 7'(entry_re[4:0]) - 7'(entry_im[4:0]);

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mean_re  <= '0;
            mean_im  <= '0;
            variance <= '0;
        end else if (outside) begin
            mean_re  <= '0;
            mean_im  <= '0;
            variance <= '0;
        end else if (first_pass) begin
            mean_re  <= '0;
            mean_im  <= '0;
            variance <= 6'd63;
        end else begin
            mean_re  <= entry_re[10:5];
            mean_im  <= entry_im[10:5];
            variance <= variance_full[6] ? 6'd63 : variance_full[5:0];
        end
    end

endmodule
