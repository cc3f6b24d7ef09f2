// ============================================================================
// jd_fe_if.sv    Tap and symbol streams into their SRAMs
// ============================================================================

module jd_fe_if (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fe_tap_valid,
    output logic        fe_tap_ready,
    input  logic        fe_tap_last,
    input  logic [47:0] fe_tap_data,
    input  logic        fe_sym_valid,
    output logic        fe_sym_ready,
    input  logic        fe_sym_last,
    input  logic [27:0] fe_sym_data,

    output logic        tap_req,
    output logic [8:0]  tap_addr,
    output logic [63:0] tap_wdata,
    output logic        mf_req,
    output logic        mf_bank,
    output logic [8:0]  mf_addr,
    output logic [63:0] mf_wdata,

    output logic        tap_done,
    output logic        tap_ok,
    input  logic        tap_release,
    output logic        sym_done,
    output logic        sym_ok,
    output logic        sym_bank,
    input  logic [1:0]  sym_release,
    output logic        tap_error,
    output logic        sym_error
);

    localparam int TAP_FINAL = 511;
    localparam int SYM_FINAL = 703;

    // ------------------------------------------------------------------------
    // Tap stream
    // ------------------------------------------------------------------------

    logic       tap_held;
    logic       tap_discard;
    logic [8:0] tap_count;
    logic       tap_take;
    logic       tap_final;

    // The reset gates only the port, as in the symbol stream below
    assign fe_tap_ready = rst_n & ~tap_held;
    assign tap_take     = fe_tap_valid & ~tap_held;
    assign tap_final    = tap_count == 9'(TAP_FINAL);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tap_held    <= 1'b0;
            tap_discard <= 1'b0;
            tap_count   <= '0;
            tap_req     <= 1'b0;
            tap_done    <= 1'b0;
            tap_ok      <= 1'b0;
            tap_error   <= 1'b0;
        end else begin
            tap_req   <= 1'b0;
            tap_done  <= 1'b0;
            tap_ok    <= 1'b0;
            tap_error <= 1'b0;

            if (tap_release && tap_held) begin
                tap_held  <= 1'b0;
                tap_count <= '0;
            end

            if (tap_take && !tap_discard) begin
                tap_req   <= 1'b1;
                tap_count <= tap_count + 9'd1;
            end

            // Early last
            if (tap_take && !tap_discard && fe_tap_last && !tap_final) begin
                tap_error <= 1'b1;
            end

            // Missing last
            if (tap_take && !tap_discard && !fe_tap_last && tap_final) begin
                tap_discard <= 1'b1;
                tap_error   <= 1'b1;
            end

            // Slot end, held until the sequencer releases the SRAM
            if (tap_take && fe_tap_last) begin
                tap_held    <= 1'b1;
                tap_discard <= 1'b0;
                tap_done    <= 1'b1;
                tap_ok      <= ~tap_discard & tap_final;
            end
        end
    end

    // Tap word
    always_ff @(posedge clk) begin
        tap_addr  <= tap_count;
        tap_wdata <= {16'd0, fe_tap_data};
    end

    // ------------------------------------------------------------------------
    // Symbol stream
    // ------------------------------------------------------------------------

    logic        sym_pointer;
    logic [1:0]  bank_busy;
    logic        sym_discard;
    logic [9:0]  sym_count;
    logic        sym_take;
    logic        sym_final;
    logic [27:0] even_symbol;

    assign fe_sym_ready = rst_n & ~bank_busy[sym_pointer];
    assign sym_take     = fe_sym_valid & ~bank_busy[sym_pointer];
    assign sym_final    = sym_count == 10'(SYM_FINAL);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sym_pointer <= 1'b0;
            bank_busy   <= '0;
            sym_discard <= 1'b0;
            sym_count   <= '0;
            mf_req      <= 1'b0;
            sym_done    <= 1'b0;
            sym_ok      <= 1'b0;
            sym_error   <= 1'b0;
        end else begin
            mf_req    <= 1'b0;
            sym_done  <= 1'b0;
            sym_ok    <= 1'b0;
            sym_error <= 1'b0;

            bank_busy <= bank_busy & ~sym_release;

            if (sym_take && !sym_discard) begin
                mf_req    <= sym_count[0];
                sym_count <= sym_count + 10'd1;
            end

            // Early last
            if (sym_take && !sym_discard && fe_sym_last && !sym_final) begin
                sym_error <= 1'b1;
            end

            // Missing last
            if (sym_take && !sym_discard && !fe_sym_last && sym_final) begin
                sym_discard <= 1'b1;
                sym_error   <= 1'b1;
            end

            // Slot end, the bank under the pointer is handed over
            if (sym_take && fe_sym_last) begin
                sym_pointer            <= ~sym_pointer;
                bank_busy[sym_pointer] <= 1'b1;
                sym_discard            <= 1'b0;
                sym_count              <= '0;
                sym_done               <= 1'b1;
                sym_ok                 <= ~sym_discard & sym_final;
            end
        end
    end

    // Symbol pair word
    always_ff @(posedge clk) begin
        if (sym_take && !sym_count[0]) begin
            even_symbol <= fe_sym_data;
        end

        mf_bank  <= sym_pointer;
        mf_addr  <= sym_count[9:1];
        mf_wdata <= {4'd0, fe_sym_data, 4'd0, even_symbol};
    end

    assign sym_bank = mf_bank;

endmodule
