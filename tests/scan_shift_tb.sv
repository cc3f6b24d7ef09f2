// ============================================================================
// scan_shift_tb.sv    Scan shift through all eight chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam realtime HALF_PERIOD = 20ns;
    localparam int      CHAINS      = 8;
    localparam int      MAX_LENGTH  = 1000;
    localparam int      EXTRA       = 32;

    // ------------------------------------------------------------------------
    // Chain lengths
    // ------------------------------------------------------------------------

    int length [CHAINS];
    int cycles = 0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("scan_shift: error: no +length%0d given", chain);
                $finish;
            end
            length[chain] = value;
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $display("scan_shift: error: chain %0d length %0d out of range", chain, length[chain]);
                $finish;
            end
            if (length[chain] + EXTRA > cycles) cycles = length[chain] + EXTRA;
        end
    end

    // ------------------------------------------------------------------------
    // Shift mode
    // ------------------------------------------------------------------------

    // Both clocks run at 40 ns in phase, so chain 7 on aclk shifts on the
    // same edges as the clk chains.
    logic clk  = 1'b0;
    logic aclk = 1'b0;

    initial forever begin
        #(HALF_PERIOD);
        clk  = ~clk;
        aclk = ~aclk;
    end

    logic       rst_n     = 1'b1;
    logic       aresetn   = 1'b1;
    logic       test_mode = 1'b1;
    logic       scan_en   = 1'b1;
    logic [7:0] scan_in   = '0;
    logic [7:0] scan_out;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    // Functional inputs are held low and functional outputs left open
    batumira_jd dut (
        .clk           (clk),
        .aclk          (aclk),
        .rst_n         (rst_n),
        .aresetn       (aresetn),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .fe_tap_valid  (1'b0),
        .fe_tap_last   (1'b0),
        .fe_tap_data   (48'd0),
        .fe_tap_ready  (),
        .fe_sym_valid  (1'b0),
        .fe_sym_last   (1'b0),
        .fe_sym_data   (28'd0),
        .fe_sym_ready  (),
        .dec_apr_valid (1'b0),
        .dec_apr_last  (1'b0),
        .dec_apr_data  (24'd0),
        .dec_apr_ready (),
        .dec_ext_valid (),
        .dec_ext_last  (),
        .dec_ext_data  (),
        .dec_ext_ready (1'b0),
        .s_axi_awvalid (1'b0),
        .s_axi_awaddr  (8'd0),
        .s_axi_awprot  (3'd0),
        .s_axi_awready (),
        .s_axi_wvalid  (1'b0),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wready  (),
        .s_axi_bvalid  (),
        .s_axi_bresp   (),
        .s_axi_bready  (1'b0),
        .s_axi_arvalid (1'b0),
        .s_axi_araddr  (8'd0),
        .s_axi_arprot  (3'd0),
        .s_axi_arready (),
        .s_axi_rvalid  (),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .s_axi_rready  (1'b0),
        .irq           ()
    );

    // ------------------------------------------------------------------------
    // Pattern and check
    // ------------------------------------------------------------------------

    // sent[k] is applied before rising edge k. After edge k the last flop of
    // a chain of length L holds sent[k - L + 1], and scan_out is read at the
    // falling edge that follows.
    logic [7:0]  sent [0:2 * MAX_LENGTH + EXTRA];
    logic [31:0] state   = 32'h1d87_2b41;
    int          checked [CHAINS];
    int          failures [CHAINS];
    int          unknown [CHAINS];
    int          cycle = 0;

    // Activity dump
    string activity;
    int    fill = 0;

    task automatic next_pattern();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[cycle + 1] = state[7:0];
        scan_in = state[7:0];
    endtask

    initial begin
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            checked[chain]  = 0;
            failures[chain] = 0;
            unknown[chain]  = 0;
        end
        next_pattern();

        // The flops start unknown, so the activity run first fills every
        // chain with the pattern and dumps the dut over the cycles that
        // follow, which see the toggle rate of a steady shift.
        if ($value$plusargs("activity=%s", activity)) begin
            for (int chain = 0; chain < CHAINS; chain++) if (length[chain] > fill) fill = length[chain];
            cycles += fill;
        end

        while (cycle < cycles) begin
            if (activity != "" && cycle == fill) begin
                $dumpfile(activity);
                $dumpvars(0, dut);
            end
            @(negedge clk);
            cycle++;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle < length[chain]) continue;
                checked[chain]++;
                if (scan_out[chain] === sent[cycle - length[chain] + 1][chain]) continue;
                if ($isunknown(scan_out[chain])) unknown[chain]++;
                else failures[chain]++;
                if (failures[chain] + unknown[chain] <= 3)
                    $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b",
                             chain, cycle, scan_out[chain], sent[cycle - length[chain] + 1][chain]);
            end
            next_pattern();
        end

        // Report
        begin
            int total;
            total = 0;
            $display("chain  length  checked  mismatch  unknown");
            for (int chain = 0; chain < CHAINS; chain++) begin
                $display("%5d  %6d  %7d  %8d  %7d", chain, length[chain], checked[chain],
                         failures[chain], unknown[chain]);
                total += failures[chain] + unknown[chain];
            end
            if (total == 0) $display("scan_shift: PASS, %0d cycles", cycles);
            else $display("scan_shift: FAIL, %0d bits wrong or unknown", total);
        end
        $finish;
    end

`ifdef SRAM_WATCH

    // ------------------------------------------------------------------------
    // SRAM enables in shift
    // ------------------------------------------------------------------------

    // sram_watch.svh is written from the netlist and holds SRAMS, sram_name
    // and the A_MEN pin of every macro on sram_enable.
    `include "sram_watch.svh"

    int sram_first [SRAMS];
    int sram_high  [SRAMS];
    int shift_cycle = 0;
    int sram_cycles = 0;

    // A_MEN is sampled 1 ns before each falling edge, the point where the
    // pattern loop counts its cycles, so the last cycle is sampled before
    // $finish. An unknown A_MEN counts as enabled, because the macro may
    // then read or write. The first cycle with A_MEN at 1 is reported too.
    always @(posedge clk) begin
        #(HALF_PERIOD - 1ns);
        shift_cycle++;
        if (scan_en === 1'b1) begin
            sram_cycles++;
            for (int sram = 0; sram < SRAMS; sram++) begin
                if (sram_enable[sram] === 1'b0) continue;
                if (sram_first[sram] != 0 && (sram_high[sram] != 0 || sram_enable[sram] !== 1'b1)) continue;
                if (sram_first[sram] == 0) sram_first[sram] = shift_cycle;
                if (sram_enable[sram] === 1'b1) sram_high[sram] = shift_cycle;
                $display("scan_shift: sram %s A_MEN %b in shift cycle %0d",
                         sram_name[sram], sram_enable[sram], shift_cycle);
            end
        end
    end

    final begin
        int enabled;
        enabled = 0;
        for (int sram = 0; sram < SRAMS; sram++) if (sram_first[sram] != 0) enabled++;
        $display("scan_shift: %0d SRAM macros watched over %0d shift cycles", SRAMS, sram_cycles);
        if (sram_cycles == 0) $display("scan_shift: SRAM FAIL, no shift cycle watched");
        else if (enabled == 0) $display("scan_shift: SRAM PASS, A_MEN low in every shift cycle");
        else $display("scan_shift: SRAM FAIL, %0d of %0d macros enabled in shift", enabled, SRAMS);
    end

`endif

endmodule
