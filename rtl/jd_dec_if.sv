// ============================================================================
// jd_dec_if.sv    A-priori stream and extrinsic output FIFO
// ============================================================================

module jd_dec_if #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    // A-priori stream
    input  logic        dec_apr_valid,
    output logic        dec_apr_ready,
    input  logic        dec_apr_last,
    input  logic [23:0] dec_apr_data,

    // Extrinsic stream
    output logic        dec_ext_valid,
    input  logic        dec_ext_ready,
    output logic        dec_ext_last,
    output logic [23:0] dec_ext_data,

    // Sequencer
    input  logic        apr_expect,
    input  logic        apr_discard,
    output logic        apr_done,
    output logic        apr_ok,
    output logic        apr_last_seen,
    output logic        apr_error,
    output logic        ext_pop,

    // LLR SRAM write port
    output logic        llr_req,
    output logic [8:0]  llr_addr,
    output logic [31:0] llr_wdata,

    // Filter
    input  logic        ext_valid,
    input  logic [23:0] ext_data
);

    localparam int SET_FINAL    = 351;
    localparam int CAPACITY     = 3 * LANES / 2;
    localparam int DEPTH        = CAPACITY - 1;
    localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam int COUNT_BITS   = $clog2(DEPTH + 1);

    // ------------------------------------------------------------------------
    // A-priori stream
    // ------------------------------------------------------------------------

    logic [8:0] apr_count;
    logic       apr_discarding;
    logic       apr_take;
    logic       apr_final;

    // The reset gates only the port. Inside, the reset multiplexer of each
    // register overrides a transfer seen in a reset cycle.
    assign dec_apr_ready = rst_n && apr_expect;
    assign apr_take      = dec_apr_valid && apr_expect;
    assign apr_final     = apr_count == 9'(SET_FINAL);

    // Status of the transfer in this cycle
    assign apr_done      = apr_take && dec_apr_last;
    assign apr_ok        = apr_final && !apr_discarding;
    assign apr_last_seen = apr_done && apr_ok;
    assign apr_error     = apr_take && !apr_discarding && (dec_apr_last != apr_final);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            apr_count      <= '0;
            apr_discarding <= 1'b0;
        end else if (apr_take) begin
            if (dec_apr_last) begin
                apr_count      <= '0;
                apr_discarding <= 1'b0;
            end else if (apr_final) begin
                apr_discarding <= 1'b1;
            end else if (!apr_discarding) begin
                apr_count <= apr_count + 9'd1;
            end
        end
    end

    // The word is written in the cycle after its transfer. The final set of a
    // slot and the words after a missing last are not written.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            llr_req <= 1'b0;
        end else begin
            llr_req <= apr_take && !apr_discarding && !apr_discard;
        end
    end

    always_ff @(posedge clk) begin
        llr_addr  <= apr_count;
        llr_wdata <= {8'd0, dec_apr_data};
    end

    // ------------------------------------------------------------------------
    // Extrinsic FIFO
    // ------------------------------------------------------------------------

    // Three groups of words fit, counting the output register. Credits in the
    // sequencer keep the filter from writing a word that has no place.

    logic [23:0]             fifo_data [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   fifo_count;
    logic                    fifo_pop;
    logic                    out_valid;
    logic                    out_last;
    logic [8:0]              out_count;

    assign ext_pop  = out_valid && dec_ext_ready;
    assign fifo_pop = fifo_count != '0 && (!out_valid || dec_ext_ready);

    always_ff @(posedge clk) begin
        if (ext_valid) begin
            fifo_data[write_pointer] <= ext_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            fifo_count    <= '0;
        end else begin
            if (ext_valid)
                write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + POINTER_BITS'(1);
            if (fifo_pop)
                read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + POINTER_BITS'(1);
            fifo_count <= fifo_count + COUNT_BITS'(ext_valid) - COUNT_BITS'(fifo_pop);
        end
    end

    // Output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid    <= 1'b0;
            out_count    <= '0;
            out_last     <= 1'b0;
        end else if (fifo_pop) begin
            out_valid    <= 1'b1;
            out_count    <= out_count == 9'(SET_FINAL) ? 9'd0 : out_count + 9'd1;
            out_last     <= out_count == 9'(SET_FINAL);
        end else if (dec_ext_ready) begin
            out_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_pop) begin
            dec_ext_data <= fifo_data[read_pointer];
        end
    end

    assign dec_ext_valid = rst_n && out_valid;
    assign dec_ext_last  = rst_n && out_last;

endmodule
