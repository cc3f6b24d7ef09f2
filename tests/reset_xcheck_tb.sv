// ============================================================================
// reset_xcheck_tb.sv    Control outputs after reset from an unknown state
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam realtime HALF_PERIOD   = 4.069ns;
    localparam int      CORE_RESET    = 4;
    localparam int      AXI_RESET     = 4;
    localparam int      SYNC_STAGES   = 2;
    localparam int      WINDOW        = 200;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    // aclk rises with every second rising edge of clk, both from time zero
    logic clk  = 1'b0;
    logic aclk = 1'b0;

    initial forever #(HALF_PERIOD) clk = ~clk;

    initial begin
        #(HALF_PERIOD);
        forever begin
            aclk = ~aclk;
            #(2 * HALF_PERIOD);
        end
    end

    int clk_edges  = 0;
    int aclk_edges = 0;

    always @(posedge clk) clk_edges++;
    always @(posedge aclk) aclk_edges++;

    logic rst_n   = 1'b0;
    logic aresetn = 1'b0;

    // Inputs change on the falling edge of clk, away from every active edge
    initial begin
        wait (clk_edges == CORE_RESET);
        @(negedge clk);
        rst_n = 1'b1;
    end

    initial begin
        wait (aclk_edges == AXI_RESET);
        @(negedge clk);
        aresetn = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        fe_tap_ready;
    logic        fe_sym_ready;
    logic        dec_apr_ready;
    logic        dec_ext_valid;
    logic        dec_ext_last;
    logic [23:0] dec_ext_data;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic        s_axi_bvalid;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arready;
    logic        s_axi_rvalid;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        irq;
    logic [7:0]  scan_out;

    batumira_jd dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .fe_tap_valid  (1'b0),
        .fe_tap_ready  (fe_tap_ready),
        .fe_tap_last   (1'b0),
        .fe_tap_data   (48'd0),
        .fe_sym_valid  (1'b0),
        .fe_sym_ready  (fe_sym_ready),
        .fe_sym_last   (1'b0),
        .fe_sym_data   (28'd0),
        .dec_apr_valid (1'b0),
        .dec_apr_ready (dec_apr_ready),
        .dec_apr_last  (1'b0),
        .dec_apr_data  (24'd0),
        .dec_ext_valid (dec_ext_valid),
        .dec_ext_ready (1'b1),
        .dec_ext_last  (dec_ext_last),
        .dec_ext_data  (dec_ext_data),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (8'd0),
        .s_axi_awprot  (3'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (8'd0),
        .s_axi_arprot  (3'd0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .irq           (irq),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // The registers of a domain clear on the edge after the two synchronizer
    // stages have passed the asserted reset, so checks start after that edge.
    localparam int FIRST_EDGE = SYNC_STAGES + 1;

    localparam int CORE_OUTPUTS = 5;
    localparam int AXI_OUTPUTS  = 8;

    logic [CORE_OUTPUTS-1:0] core_unknown;
    logic [AXI_OUTPUTS-1:0]  axi_unknown;
    int core_count [CORE_OUTPUTS];
    int axi_count  [AXI_OUTPUTS];
    int failures = 0;

    string core_names [CORE_OUTPUTS] = '{"fe_tap_ready", "fe_sym_ready", "dec_apr_ready",
                                         "dec_ext_valid", "dec_ext_last"};
    string axi_names  [AXI_OUTPUTS]  = '{"s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                                         "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
                                         "s_axi_rresp", "irq"};

    // XOR reduction gives X for any X or Z bit
    assign core_unknown = {^dec_ext_last === 1'bx, ^dec_ext_valid === 1'bx,
                           ^dec_apr_ready === 1'bx, ^fe_sym_ready === 1'bx,
                           ^fe_tap_ready === 1'bx};
    assign axi_unknown  = {^irq === 1'bx, ^s_axi_rresp === 1'bx, ^s_axi_rvalid === 1'bx,
                           ^s_axi_arready === 1'bx, ^s_axi_bresp === 1'bx,
                           ^s_axi_bvalid === 1'bx, ^s_axi_wready === 1'bx,
                           ^s_axi_awready === 1'bx};

    initial begin
        for (int i = 0; i < CORE_OUTPUTS; i++) core_count[i] = 0;
        for (int i = 0; i < AXI_OUTPUTS; i++) axi_count[i] = 0;
    end

    // Unknown outputs before the reset acts show that the start state is X
    int early_unknown = 0;

    always @(negedge clk) begin
        if (clk_edges == 1)
            early_unknown = $countones(core_unknown) + $countones(axi_unknown);
        if (clk_edges >= FIRST_EDGE && clk_edges < FIRST_EDGE + WINDOW) begin
            for (int i = 0; i < CORE_OUTPUTS; i++) begin
                if (core_unknown[i]) begin
                    if (core_count[i] == 0)
                        $display("reset_xcheck: %s unknown after clk edge %0d", core_names[i], clk_edges);
                    core_count[i]++;
                    failures++;
                end
            end
        end
        // One sample in each aclk cycle, in its high phase
        if (aclk && aclk_edges >= FIRST_EDGE && aclk_edges < FIRST_EDGE + WINDOW) begin
            for (int i = 0; i < AXI_OUTPUTS; i++) begin
                if (axi_unknown[i]) begin
                    if (axi_count[i] == 0)
                        $display("reset_xcheck: %s unknown after aclk edge %0d", axi_names[i], aclk_edges);
                    axi_count[i]++;
                    failures++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    initial begin
        wait (clk_edges >= FIRST_EDGE + WINDOW && aclk_edges >= FIRST_EDGE + WINDOW);
        @(negedge clk);

        $display("reset_xcheck: rst_n low for %0d clk cycles, aresetn low for %0d aclk cycles",
                 CORE_RESET, AXI_RESET);
        $display("reset_xcheck: outputs sampled from edge %0d for %0d cycles of their clock",
                 FIRST_EDGE, WINDOW);
        $display("reset_xcheck: %0d of %0d outputs unknown before the reset acted",
                 early_unknown, CORE_OUTPUTS + AXI_OUTPUTS);
        $display("%-16s %-6s %s", "output", "clock", "unknown cycles");
        for (int i = 0; i < CORE_OUTPUTS; i++)
            $display("%-16s %-6s %0d", core_names[i], "clk", core_count[i]);
        for (int i = 0; i < AXI_OUTPUTS; i++)
            $display("%-16s %-6s %0d", axi_names[i], "aclk", axi_count[i]);
        $display("reset_x_cycles %0d", failures);

        if (failures == 0)
            $display("reset_xcheck: PASS");
        else
            $display("reset_xcheck: FAIL");
        $finish;
    end

endmodule
