// ============================================================================
// events_tb.sv    Status events at clock and reset boundaries
// ============================================================================

`timescale 1ns/1ps

module events_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int TAP_WORDS = 512;
    localparam int SYM_WORDS = 704;
    localparam int SET_WORDS = 352;

    localparam logic [7:0] CTRL   = 8'h00;
    localparam logic [7:0] STATUS = 8'h04;
    localparam logic [7:0] IRQ_EN = 8'h08;
    localparam logic [7:0] ITER   = 8'h20;
    localparam logic [7:0] SLOTS  = 8'h24;

    localparam logic [31:0] TAP_ERR    = 32'h001;
    localparam logic [31:0] SYM_ERR    = 32'h002;
    localparam logic [31:0] APR_ERR    = 32'h004;
    localparam logic [31:0] TAKEN      = 32'h008;
    localparam logic [31:0] EVENTS     = 32'h00F;
    localparam logic [31:0] CORE_RESET = 32'h100;

    localparam logic [31:0] IRQ_EN_RESET = 32'h7;

    localparam logic [1:0] OKAY = 2'b00;

    // TAKEN is set within 8 aclk cycles of a slot's last transfer
    localparam int TAKEN_EDGES = 16;

    // Build of a slot (half a slot at most) with room for its first pass
    localparam int FIRST_WORD_EDGES = 41472 + 2000;

    // Room for a pass, a-priori latency is at most 80 cycles
    localparam int PASS_EDGES    = 20000;
    localparam int NEXT_PASS_MAX = 80;

    localparam int FAIL_LINES = 40;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic clk  = 1'b0;
    logic aclk = 1'b0;

    real period_ns = 8.138;

    // Rising clk edges are numbered from 1, and aclk rises on the odd ones.
    // The counters step ahead of the clocks, so every process woken by an
    // edge reads that edge's number.
    int clk_edge  = 0;
    int aclk_edge = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk_edge++;
            if (!aclk)
                aclk_edge++;
            clk  = 1'b1;
            aclk = ~aclk;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    function automatic bit on_aclk(int edge_number);
        return edge_number % 2 == 1;
    endfunction

    function automatic string phase_name(bit aclk_phase);
        if (aclk_phase)
            return "on an aclk edge";
        return "between aclk edges";
    endfunction

    // String operands of ?: are padded to one width, so words are chosen here
    function automatic string pick(bit condition, string chosen, string other);
        if (condition)
            return chosen;
        return other;
    endfunction

    // ========================================================================
    // Design
    // ========================================================================

    logic        rst_n   = 1'b0;
    logic        aresetn = 1'b0;

    logic        fe_tap_valid = 1'b0;
    wire         fe_tap_ready;
    logic        fe_tap_last  = 1'b0;
    logic [47:0] fe_tap_data  = '0;
    logic        fe_sym_valid = 1'b0;
    wire         fe_sym_ready;
    logic        fe_sym_last  = 1'b0;
    logic [27:0] fe_sym_data  = '0;

    logic        dec_apr_valid = 1'b0;
    wire         dec_apr_ready;
    logic        dec_apr_last  = 1'b0;
    logic [23:0] dec_apr_data  = '0;
    wire         dec_ext_valid;
    logic        dec_ext_ready = 1'b1;
    wire         dec_ext_last;
    wire  [23:0] dec_ext_data;

    logic        s_axi_awvalid = 1'b0;
    wire         s_axi_awready;
    logic [7:0]  s_axi_awaddr  = '0;
    logic [2:0]  s_axi_awprot  = '0;
    logic        s_axi_wvalid  = 1'b0;
    wire         s_axi_wready;
    logic [31:0] s_axi_wdata   = '0;
    logic [3:0]  s_axi_wstrb   = '0;
    wire         s_axi_bvalid;
    logic        s_axi_bready  = 1'b0;
    wire  [1:0]  s_axi_bresp;
    logic        s_axi_arvalid = 1'b0;
    wire         s_axi_arready;
    logic [7:0]  s_axi_araddr  = '0;
    logic [2:0]  s_axi_arprot  = '0;
    wire         s_axi_rvalid;
    logic        s_axi_rready  = 1'b0;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         irq;

    logic        scan_en   = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in   = '0;
    wire  [7:0]  scan_out;

    batumira_jd dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .fe_tap_valid  (fe_tap_valid),
        .fe_tap_ready  (fe_tap_ready),
        .fe_tap_last   (fe_tap_last),
        .fe_tap_data   (fe_tap_data),
        .fe_sym_valid  (fe_sym_valid),
        .fe_sym_ready  (fe_sym_ready),
        .fe_sym_last   (fe_sym_last),
        .fe_sym_data   (fe_sym_data),
        .dec_apr_valid (dec_apr_valid),
        .dec_apr_ready (dec_apr_ready),
        .dec_apr_last  (dec_apr_last),
        .dec_apr_data  (dec_apr_data),
        .dec_ext_valid (dec_ext_valid),
        .dec_ext_ready (dec_ext_ready),
        .dec_ext_last  (dec_ext_last),
        .dec_ext_data  (dec_ext_data),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (s_axi_awprot),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (s_axi_arprot),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .irq           (irq),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Run state
    // ========================================================================

    string test_name;
    string stage          = "power-up";
    int    failures       = 0;
    int    watchdog_edges = 100000;

    function automatic void fail(string what, string expected, string seen);
        failures++;
        if (failures <= FAIL_LINES)
            $display("BENCH FAIL %s at %0.3f ns, clk edge %0d: expected %s, seen %s",
                     what, $realtime, clk_edge, expected, seen);
    endfunction

    function automatic void note(string message);
        $display("%s: %s at %0.3f ns, clk edge %0d", test_name, message, $realtime, clk_edge);
    endfunction

    task automatic finish_run();
        $display("%s: %0d clk edges, %0d failures", test_name, clk_edge, failures);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s with %0d failures", test_name, failures);
        $finish;
    endtask

    always @(posedge clk) begin
        if (clk_edge > watchdog_edges) begin
            fail("watchdog", $sformatf("end within %0d clk edges", watchdog_edges), "run still going");
            finish_run();
        end
    end

    // Waits, in the low phase of clk, until clk edge number has passed
    task automatic after_edge(int number);
        if (clk_edge > number)
            fail("bench schedule", $sformatf("clk edge %0d ahead", number), "it has passed");
        while (clk_edge < number || clk)
            @(negedge clk);
    endtask

    task automatic clk_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    // Negedge of clk just after an aclk edge
    task automatic aclk_step();
        do
            @(negedge clk);
        while (!aclk);
    endtask

    task automatic aclk_cycles(int count);
        repeat (count) aclk_step();
    endtask

    // ========================================================================
    // Reset windows
    // ========================================================================

    // Counting the edge that first samples a reset low as edge 0, the core is
    // in reset from clk edge 2 to clk edge 2 after the first edge that samples
    // rst_n high, and the register file from aclk edge 1 to aclk edge 1 after
    // the first edge that samples aresetn high. irq is held low there with the
    // ready and valid outputs. The power-up reset starts from an unknown
    // state, so the windows are judged only once armed.
    logic [2:0] rst_n_samples   = 3'b111;
    logic [1:0] aresetn_samples = 2'b11;
    bit         windows_armed   = 0;
    bit         core_in_reset   = 0;
    bit         axi_in_reset    = 0;
    bit         core_reported   = 0;
    bit         axi_reported    = 0;
    int         axi_reset_first = 0;

    always @(posedge clk) begin
        rst_n_samples = {rst_n_samples[1:0], rst_n};
        core_in_reset = !rst_n_samples[2];
        if (!core_in_reset)
            core_reported = 0;
    end

    always @(posedge aclk) begin
        if (!aresetn && aresetn_samples[0])
            axi_reset_first = clk_edge;
        aresetn_samples = {aresetn_samples[0], aresetn};
        axi_in_reset    = !aresetn_samples[1];
        if (!axi_in_reset)
            axi_reported = 0;
    end

    always @(negedge clk) begin
        if (windows_armed && core_in_reset && !core_reported &&
            (fe_tap_ready || fe_sym_ready || dec_apr_ready || dec_ext_valid)) begin
            core_reported = 1;
            fail({stage, ", core port in core reset"}, "fe_tap_ready, fe_sym_ready, dec_apr_ready, dec_ext_valid 0000",
                 $sformatf("%b%b%b%b", fe_tap_ready, fe_sym_ready, dec_apr_ready, dec_ext_valid));
        end
        if (windows_armed && axi_in_reset && !axi_reported &&
            (irq || s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
            axi_reported = 1;
            fail($sformatf("%s, register file output at aresetn edge %0d (edge 0 at clk edge %0d)", stage,
                           (clk_edge - axi_reset_first) / 2, axi_reset_first),
                 "irq, awready, wready, arready, bvalid, rvalid 000000",
                 $sformatf("%b%b%b%b%b%b", irq, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                           s_axi_rvalid));
        end
    end

    // ========================================================================
    // Stream and irq monitors
    // ========================================================================

    int tap_transfers = 0;
    int tap_edge      = 0;
    int sym_transfers = 0;
    int sym_edge      = 0;
    int apr_transfers = 0;
    int apr_edge      = 0;
    int ext_words     = 0;
    int ext_passes    = 0;
    int ext_edge      = 0;
    int pass_word     = 0;

    always @(posedge clk) begin
        if (fe_tap_valid && fe_tap_ready) begin
            tap_transfers++;
            tap_edge = clk_edge;
        end
        if (fe_sym_valid && fe_sym_ready) begin
            sym_transfers++;
            sym_edge = clk_edge;
        end
        if (dec_apr_valid && dec_apr_ready) begin
            apr_transfers++;
            apr_edge = clk_edge;
        end
        if (dec_ext_valid && dec_ext_ready) begin
            if (dec_ext_last !== (pass_word == SET_WORDS - 1))
                fail($sformatf("dec_ext_last on word %0d of a pass", pass_word),
                     $sformatf("%0d", pass_word == SET_WORDS - 1), $sformatf("%0d", dec_ext_last));
            ext_words++;
            ext_edge  = clk_edge;
            pass_word = dec_ext_last ? 0 : pass_word + 1;
            if (dec_ext_last)
                ext_passes++;
        end
    end

    // Windows in which irq must stay low
    bit    irq_guarded = 0;
    string irq_reason;

    always @(negedge clk) begin
        if (irq_guarded && irq) begin
            irq_guarded = 0;
            fail(irq_reason, "irq 0", "irq 1");
        end
    end

    task automatic guard_irq(string reason);
        irq_reason  = reason;
        irq_guarded = 1;
    endtask

    task automatic release_irq();
        irq_guarded = 0;
    endtask

    // ========================================================================
    // AXI4-Lite master
    // ========================================================================

    // Handshakes of the last aclk edge, read at the negedge after it
    bit          aw_done;
    bit          w_done;
    bit          b_done;
    bit          ar_done;
    bit          r_done;
    logic [1:0]  b_resp;
    logic [1:0]  r_resp;
    logic [31:0] r_data;

    always @(posedge aclk) begin
        aw_done = s_axi_awvalid && s_axi_awready;
        w_done  = s_axi_wvalid && s_axi_wready;
        b_done  = s_axi_bvalid && s_axi_bready;
        ar_done = s_axi_arvalid && s_axi_arready;
        r_done  = s_axi_rvalid && s_axi_rready;
        b_resp  = s_axi_bresp;
        r_resp  = s_axi_rresp;
        r_data  = s_axi_rdata;
    end

    task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
        int start;

        aclk_step();
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = address;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = strobe;
        s_axi_bready  = 1'b1;
        start         = aclk_edge;
        forever begin
            aclk_step();
            if (aw_done)
                s_axi_awvalid = 1'b0;
            if (w_done)
                s_axi_wvalid = 1'b0;
            if (b_done) begin
                if (b_resp !== OKAY)
                    fail($sformatf("write of %08x to %02x", data, address), "OKAY",
                         $sformatf("bresp %0d", b_resp));
                break;
            end
            if (aclk_edge - start > 64) begin
                fail($sformatf("write of %08x to %02x", data, address), "a response", "none in 64 aclk cycles");
                s_axi_awvalid = 1'b0;
                s_axi_wvalid  = 1'b0;
                break;
            end
        end
        s_axi_bready = 1'b0;
    endtask

    // With now set the read starts in the aclk cycle under way
    task automatic reg_read(logic [7:0] address, output logic [31:0] data, input bit now = 0);
        int start;

        data = '0;
        if (!now)
            aclk_step();
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = address;
        s_axi_rready  = 1'b1;
        start         = aclk_edge;
        forever begin
            aclk_step();
            if (ar_done)
                s_axi_arvalid = 1'b0;
            if (r_done) begin
                data = r_data;
                if (r_resp !== OKAY)
                    fail($sformatf("read of %02x", address), "OKAY", $sformatf("rresp %0d", r_resp));
                break;
            end
            if (aclk_edge - start > 64) begin
                fail($sformatf("read of %02x", address), "a response", "none in 64 aclk cycles");
                s_axi_arvalid = 1'b0;
                break;
            end
        end
        s_axi_rready = 1'b0;
    endtask

    task automatic reg_check(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what,
                             bit now = 0);
        logic [31:0] data;

        reg_read(address, data, now);
        if ((data & mask) !== (expected & mask))
            fail(what, $sformatf("%02x reads %08x under mask %08x", address, expected & mask, mask),
                 $sformatf("%08x", data));
    endtask

    // ========================================================================
    // Stream drivers
    // ========================================================================

    function automatic logic [63:0] pattern(int index, int stream);
        return (64'(index) + 64'(stream) * 4096 + 1) * 64'h9E37_79B9_7F4A_7C15;
    endfunction

    // Words go out from the negedge of clk, and each advances on a transfer
    // seen by the monitor at the edge before.
    task automatic send_taps(int count, bit ends);
        int start;
        int limit;

        if (count == 0)
            return;
        start = tap_transfers;
        limit = clk_edge + 60000 + count;
        @(negedge clk);
        while (tap_transfers - start < count) begin
            fe_tap_valid = 1'b1;
            fe_tap_last  = ends && tap_transfers - start == count - 1;
            fe_tap_data  = 48'(pattern(tap_transfers - start, 0));
            @(negedge clk);
            if (clk_edge > limit) begin
                fail("tap stream", $sformatf("%0d transfers", count), $sformatf("%0d", tap_transfers - start));
                break;
            end
        end
        fe_tap_valid = 1'b0;
        fe_tap_last  = 1'b0;
    endtask

    task automatic send_symbols(int count, bit ends);
        int start;
        int limit;

        if (count == 0)
            return;
        start = sym_transfers;
        limit = clk_edge + 60000 + count;
        @(negedge clk);
        while (sym_transfers - start < count) begin
            fe_sym_valid = 1'b1;
            fe_sym_last  = ends && sym_transfers - start == count - 1;
            fe_sym_data  = 28'(pattern(sym_transfers - start, 1));
            @(negedge clk);
            if (clk_edge > limit) begin
                fail("symbol stream", $sformatf("%0d transfers", count), $sformatf("%0d", sym_transfers - start));
                break;
            end
        end
        fe_sym_valid = 1'b0;
        fe_sym_last  = 1'b0;
    endtask

    task automatic send_set(int count);
        int start;
        int limit;

        limit = clk_edge + PASS_EDGES;
        while (!dec_apr_ready) begin
            @(negedge clk);
            if (clk_edge > limit) begin
                fail("a-priori set", "dec_apr_ready high after a pass", "dec_apr_ready low");
                return;
            end
        end
        start = apr_transfers;
        while (apr_transfers - start < count) begin
            dec_apr_valid = 1'b1;
            dec_apr_last  = apr_transfers - start == count - 1;
            dec_apr_data  = 24'(pattern(apr_transfers - start, 2));
            @(negedge clk);
            if (clk_edge > limit) begin
                fail("a-priori set", $sformatf("%0d transfers", count), $sformatf("%0d", apr_transfers - start));
                break;
            end
        end
        dec_apr_valid = 1'b0;
        dec_apr_last  = 1'b0;
    endtask

    // One transfer exactly at clk edge number, with ready required there
    task automatic tap_at(int number, bit last, string what);
        int transfers;

        after_edge(number - 1);
        transfers    = tap_transfers;
        fe_tap_valid = 1'b1;
        fe_tap_last  = last;
        fe_tap_data  = 48'(pattern(number, 3));
        @(negedge clk);
        if (tap_transfers == transfers)
            fail(what, $sformatf("tap transfer at clk edge %0d", number), "fe_tap_ready low");
        fe_tap_valid = 1'b0;
        fe_tap_last  = 1'b0;
    endtask

    task automatic symbol_at(int number, bit last, string what);
        int transfers;

        after_edge(number - 1);
        transfers    = sym_transfers;
        fe_sym_valid = 1'b1;
        fe_sym_last  = last;
        fe_sym_data  = 28'(pattern(number, 4));
        @(negedge clk);
        if (sym_transfers == transfers)
            fail(what, $sformatf("symbol transfer at clk edge %0d", number), "fe_sym_ready low");
        fe_sym_valid = 1'b0;
        fe_sym_last  = 1'b0;
    endtask

    task automatic apr_at(int number, bit last, string what);
        int transfers;

        after_edge(number - 1);
        transfers     = apr_transfers;
        dec_apr_valid = 1'b1;
        dec_apr_last  = last;
        dec_apr_data  = 24'(pattern(number, 5));
        @(negedge clk);
        if (apr_transfers == transfers)
            fail(what, $sformatf("a-priori transfer at clk edge %0d", number), "dec_apr_ready low");
        dec_apr_valid = 1'b0;
        dec_apr_last  = 1'b0;
    endtask

    // First clk edge after a short lead that is, or is not, an aclk edge
    function automatic int edge_ahead(bit aclk_phase);
        int number;

        number = clk_edge + 3;
        if (on_aclk(number) != aclk_phase)
            number++;
        return number;
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    // Both resets, longer than their minimum, released together ahead of an
    // aclk edge. STATUS is cleared first by the callers that leave events
    // behind, so that only irq_reset meets an interrupt raised at aresetn.
    task automatic reset_both();
        while (clk || !on_aclk(clk_edge + 1))
            @(negedge clk);
        rst_n   = 1'b0;
        aresetn = 1'b0;
        clk_cycles(12);
        while (clk || !on_aclk(clk_edge + 1))
            @(negedge clk);
        rst_n   = 1'b1;
        aresetn = 1'b1;
        aclk_cycles(4);
    endtask

    // Minimum aresetn: sampled low at 4 aclk edges from clk edge first_low
    task automatic axi_reset_min(int first_low);
        after_edge(first_low - 1);
        aresetn = 1'b0;
        after_edge(first_low + 7);
        aresetn = 1'b1;
    endtask

    // Minimum rst_n: sampled low at 4 clk edges from clk edge first_low
    task automatic core_reset_min(int first_low);
        after_edge(first_low - 1);
        rst_n = 1'b0;
        after_edge(first_low + 3);
        rst_n = 1'b1;
    endtask

    task automatic clear_events();
        reg_write(STATUS, EVENTS);
        aclk_cycles(2);
        if (irq)
            fail("irq after STATUS cleared", "irq 0", "irq 1");
    endtask

    // ========================================================================
    // error_pair
    // ========================================================================

    // Two symbol stream errors on consecutive clk edges T and T+1, from slots
    // N and N+1 in the two MF banks. The pair is two early lasts, or a late
    // last of slot N (set one cycle after its 704th transfer, at T) and an
    // early last of slot N+1. Either way SYM_ERR must be set.
    task automatic symbol_pair(bit aclk_phase, bit late);
        string phase;
        string what;
        int    number;
        int    limit;

        phase = phase_name(aclk_phase);
        what  = $sformatf("symbol %s last at T and early last at T+1, T %s", pick(late, "late", "early"), phase);
        stage = what;
        reset_both();
        reg_write(IRQ_EN, 32'h2);
        reg_check(STATUS, 32'h0, EVENTS | CORE_RESET, {what, ", STATUS before"});
        if (!fe_sym_ready)
            fail(what, "fe_sym_ready high with both banks free", "fe_sym_ready low");

        if (late) begin
            send_symbols(SYM_WORDS - 1, 1'b0);
            number = edge_ahead(aclk_phase);
            symbol_at(number - 1, 1'b0, {what, ", 704th symbol of slot N"});
            symbol_at(number, 1'b1, {what, ", last symbol of slot N"});
        end else begin
            number = edge_ahead(aclk_phase);
            symbol_at(number, 1'b1, {what, ", slot N"});
        end
        symbol_at(number + 1, 1'b1, {what, ", slot N+1 into the other bank"});

        limit = number + 64;
        while (!irq && clk_edge < limit)
            @(negedge clk);
        if (irq)
            note($sformatf("symbol %s pair, T %s, irq by clk edge T+%0d", pick(late, "late", "early"), phase,
                           clk_edge - number));
        else
            fail({what, ", irq with SYM_ERR enabled"}, "irq 1 within 32 aclk cycles", "irq 0");
        reg_check(STATUS, SYM_ERR, EVENTS | CORE_RESET, {what, ", STATUS"});

        // taps of both dropped slots
        send_taps(TAP_WORDS, 1'b1);
        send_taps(TAP_WORDS, 1'b1);
        aclk_cycles(8);
        reg_check(STATUS, SYM_ERR, EVENTS | CORE_RESET, {what, ", STATUS after the taps"});
        reg_check(SLOTS, 32'h0, 32'hFFFF, {what, ", SLOTS"});
        if (!irq)
            fail({what, ", irq after the taps"}, "irq 1", "irq 0");
        clear_events();
    endtask

    typedef enum int {TAP_STREAM, SYMBOL_STREAM, APR_STREAM} stream_e;

    function automatic string stream_name(stream_e stream);
        case (stream)
            TAP_STREAM:    return "tap";
            SYMBOL_STREAM: return "symbol";
            default:       return "a-priori";
        endcase
    endfunction

    function automatic logic [31:0] error_bit(stream_e stream);
        case (stream)
            TAP_STREAM:    return TAP_ERR;
            SYMBOL_STREAM: return SYM_ERR;
            default:       return APR_ERR;
        endcase
    endfunction

    task automatic early_last_at(stream_e stream, int number, string what);
        string where;

        where = $sformatf("%s, %s last at clk edge %0d", what, stream_name(stream), number);
        case (stream)
            TAP_STREAM:    tap_at(number, 1'b1, where);
            SYMBOL_STREAM: symbol_at(number, 1'b1, where);
            default:       apr_at(number, 1'b1, where);
        endcase
    endtask

    // Slot A runs two passes and is left after its first pass with
    // dec_apr_ready high. The builder has read its taps, so the tap SRAM is
    // free, and MF bank 1 is free for the symbols of the next slot.
    task automatic wait_for_set(string what);
        int limit;

        reg_write(ITER, 32'h1);
        reg_write(CTRL, 32'h1);
        fork
            send_taps(TAP_WORDS, 1'b1);
            send_symbols(SYM_WORDS, 1'b1);
        join
        limit = clk_edge + FIRST_WORD_EDGES + PASS_EDGES;
        while (!(ext_passes == 1 && dec_apr_ready) && clk_edge < limit)
            @(negedge clk);
        if (ext_passes != 1 || !dec_apr_ready)
            fail({what, ", slot A"}, "first pass complete and dec_apr_ready high",
                 $sformatf("%0d extrinsic words, dec_apr_ready %0d", ext_words, dec_apr_ready));

        // TAKEN of slot A
        clear_events();
    endtask

    // Early lasts of different streams, each at clk edge T plus its offset.
    // An a-priori error ends slot A before its second pass, and tap and
    // symbol errors drop the slot after it. A clean slot follows.
    task automatic error_series(stream_e streams[$], int offsets[$], bit aclk_phase);
        string       what;
        logic [31:0] expected;
        int          slots;
        int          number;
        int          limit;
        int          words;

        what = "early lasts";
        foreach (streams[i])
            what = $sformatf("%s%s %s at T%s", what, pick(i == 0, "", ","), stream_name(streams[i]),
                             pick(offsets[i] == 0, "", $sformatf("+%0d", offsets[i])));
        what = {what, ", T ", phase_name(aclk_phase)};
        stage = what;
        expected = '0;
        foreach (streams[i])
            expected |= error_bit(streams[i]);
        slots = (expected & APR_ERR) != 0 ? 1 : 0;

        reset_both();
        ext_words  = 0;
        ext_passes = 0;
        pass_word  = 0;
        reg_write(IRQ_EN, expected);
        reg_check(STATUS, 32'h0, EVENTS | CORE_RESET, {what, ", STATUS before"});
        if (slots != 0)
            wait_for_set(what);
        words = ext_words;

        number = edge_ahead(aclk_phase);
        foreach (streams[i])
            early_last_at(streams[i], number + offsets[i], what);

        limit = number + 64;
        while (!irq && clk_edge < limit)
            @(negedge clk);
        if (irq)
            note($sformatf("%s, irq by clk edge T+%0d", what, clk_edge - number));
        else
            fail({what, ", irq with the error bits enabled"}, "irq 1 within 32 aclk cycles", "irq 0");
        reg_check(STATUS, expected, EVENTS | CORE_RESET, {what, ", STATUS"});

        // other stream of the dropped slot
        if ((expected & (TAP_ERR | SYM_ERR)) == SYM_ERR)
            send_taps(TAP_WORDS, 1'b1);
        if ((expected & (TAP_ERR | SYM_ERR)) == TAP_ERR)
            send_symbols(SYM_WORDS, 1'b1);

        clk_cycles(NEXT_PASS_MAX + 20);
        reg_check(STATUS, expected, EVENTS | CORE_RESET, {what, ", STATUS after the dropped slot"});
        reg_check(SLOTS, 32'(slots), 32'hFFFF, {what, ", SLOTS"});
        if (!irq)
            fail({what, ", irq after the dropped slot"}, "irq 1", "irq 0");
        if (slots != 0 && (ext_words != words || dec_apr_ready))
            fail({what, ", slot A after its a-priori error"}, "no second pass, dec_apr_ready 0",
                 $sformatf("%0d extrinsic words, dec_apr_ready %0d", ext_words - words, dec_apr_ready));

        // clean slot
        ext_words  = 0;
        ext_passes = 0;
        pass_word  = 0;
        reg_write(ITER, 32'h0);
        reg_write(CTRL, 32'h1);
        fork
            send_taps(TAP_WORDS, 1'b1);
            send_symbols(SYM_WORDS, 1'b1);
        join
        number = tap_edge > sym_edge ? tap_edge : sym_edge;
        after_edge(number + TAKEN_EDGES + 1);
        reg_check(STATUS, expected | TAKEN, EVENTS | CORE_RESET, {what, ", STATUS once the clean slot starts"});

        // The clean slot's pass is run after three errors only, because its
        // build and pass add about 50,000 clk cycles to the run.
        if (streams.size() == 3)
            check_passes(1, {what, ", clean slot"}, slots + 1);
        clear_events();
    endtask

    // Two a-priori errors cannot meet, because the first ends the slot and
    // dec_apr_ready stays low until a later slot has run a pass. The error
    // paths of the streams may differ in latency, so the a-priori error is
    // also placed two and three cycles after the symbol error.
    task automatic test_error_pair();
        watchdog_edges = 1000000;
        for (int late = 0; late < 2; late++) begin
            symbol_pair(1'b0, 1'(late));
            symbol_pair(1'b1, 1'(late));
        end

        // cross-stream pairs and series
        for (int aclk_phase = 0; aclk_phase < 2; aclk_phase++) begin
            error_series('{SYMBOL_STREAM, TAP_STREAM}, '{0, 1}, 1'(aclk_phase));
            error_series('{TAP_STREAM, SYMBOL_STREAM}, '{0, 1}, 1'(aclk_phase));
            error_series('{APR_STREAM, SYMBOL_STREAM}, '{0, 1}, 1'(aclk_phase));
            for (int offset = 1; offset <= 3; offset++)
                error_series('{SYMBOL_STREAM, APR_STREAM}, '{0, offset}, 1'(aclk_phase));
            error_series('{SYMBOL_STREAM, TAP_STREAM, APR_STREAM}, '{0, 1, 2}, 1'(aclk_phase));
            error_series('{TAP_STREAM, APR_STREAM, SYMBOL_STREAM}, '{0, 1, 2}, 1'(aclk_phase));
        end
    endtask

    // ========================================================================
    // irq_reset
    // ========================================================================

    // aresetn of minimum length, first sampled low at the aclk edge offset
    // aclk cycles after the first one at or after clk edge number. From the
    // reset's edge 1 to its end irq must be low, which the reset window
    // monitor checks, and nothing signalled around it may show afterwards.
    task automatic reset_after_event(int number, int offset, string what);
        int first_low;

        first_low = on_aclk(number) ? number : number + 1;
        first_low += 2 * offset;
        fork
            axi_reset_min(first_low);
            if (offset >= 6) begin
                after_edge(first_low - 1);
                if (!irq)
                    fail({what, ", irq before aresetn"}, "irq 1 from the event", "irq 0");
            end
        join

        // first aclk cycle after the reset ends at clk edge first_low + 10
        after_edge(first_low + 10);
        guard_irq({what, ", irq after aresetn"});
        reg_check(STATUS, 32'h0, EVENTS | CORE_RESET, {what, ", STATUS in the first aclk cycle after aresetn"}, 1);
        reg_check(CTRL, 32'h0, 32'h1, {what, ", CTRL after aresetn"});
        reg_check(IRQ_EN, IRQ_EN_RESET, 32'hF, {what, ", IRQ_EN after aresetn"});
        aclk_cycles(24);
        reg_check(STATUS, 32'h0, EVENTS | CORE_RESET, {what, ", STATUS 24 aclk cycles after aresetn"});
        release_irq();
    endtask

    task automatic error_in_reset(bit symbols, bit aclk_phase, int offset);
        string what;
        int    number;

        what = $sformatf("%s error at clk edge T %s, aresetn %0d aclk cycles after T",
                         pick(symbols, "SYM_ERR", "TAP_ERR"), phase_name(aclk_phase),
                         offset);
        stage = what;
        reset_both();
        reg_write(IRQ_EN, symbols ? 32'h2 : 32'h1);
        number = edge_ahead(aclk_phase);
        fork
            if (symbols)
                symbol_at(number, 1'b1, what);
            else
                tap_at(number, 1'b1, what);
            reset_after_event(number, offset, what);
        join
    endtask

    // The slot's symbols end last, at clk edge number; COMMIT is set and the
    // builder idle, so the slot takes the commit at once.
    task automatic taken_in_reset(bit aclk_phase, int offset);
        string what;
        int    number;

        what = $sformatf("TAKEN from a slot ending at clk edge L %s, aresetn %0d aclk cycles after L",
                         phase_name(aclk_phase), offset);
        stage = what;
        reset_both();
        reg_write(IRQ_EN, 32'h8);
        reg_write(CTRL, 32'h1);
        fork
            send_taps(TAP_WORDS, 1'b1);
            send_symbols(SYM_WORDS - 1, 1'b0);
        join
        number = edge_ahead(aclk_phase);
        fork
            symbol_at(number, 1'b1, what);
            reset_after_event(number, offset, what);
        join
    endtask

    task automatic test_irq_reset();
        int offsets [5] = '{0, 1, 2, 3, 8};
        int sweep   [8] = '{0, 1, 2, 3, 4, 5, 6, 12};

        watchdog_edges = 80000;
        for (int symbols = 0; symbols < 2; symbols++)
            for (int aclk_phase = 0; aclk_phase < 2; aclk_phase++)
                foreach (offsets[i])
                    error_in_reset(1'(symbols), 1'(aclk_phase), offsets[i]);
        for (int aclk_phase = 0; aclk_phase < 2; aclk_phase++)
            foreach (sweep[i])
                taken_in_reset(1'(aclk_phase), sweep[i]);
    endtask

    // ========================================================================
    // ack_reset
    // ========================================================================

    // Passes of the slot that follows, counted at the decoder ports: one
    // a-priori set after every pass, the set after the final pass ending the
    // slot.
    task automatic check_passes(int passes, string what, int slots = 1);
        int start;
        int words;
        int done;

        start = clk_edge;
        while (ext_words == 0 && clk_edge < start + FIRST_WORD_EDGES)
            @(negedge clk);
        if (ext_words == 0) begin
            fail({what, ", first pass"}, "extrinsic words after the build", "none");
            return;
        end

        for (int pass = 1; pass <= passes; pass++) begin
            start = clk_edge;
            while (ext_passes < pass && clk_edge < start + PASS_EDGES)
                @(negedge clk);
            if (ext_passes < pass) begin
                fail($sformatf("%s, pass %0d", what, pass), $sformatf("%0d words", SET_WORDS),
                     $sformatf("%0d", pass_word));
                return;
            end
            words = ext_words;
            send_set(SET_WORDS);
            done = apr_edge;
            after_edge(done + NEXT_PASS_MAX + 20);
            if (pass < passes && ext_words == words) begin
                fail($sformatf("%s, pass %0d", what, pass + 1),
                     $sformatf("%0d passes, first word within %0d cycles of set %0d", passes, NEXT_PASS_MAX, pass),
                     $sformatf("no word, %0d passes", pass));
                return;
            end
            if (pass == passes && ext_words != words)
                fail($sformatf("%s, pass %0d", what, pass + 1), $sformatf("%0d passes", passes),
                     $sformatf("a further pass, word at clk edge %0d", ext_edge));
        end

        clk_cycles(1000);
        if (ext_words != passes * SET_WORDS)
            fail({what, ", extrinsic words"}, $sformatf("%0d", passes * SET_WORDS), $sformatf("%0d", ext_words));
        if (dec_apr_ready)
            fail({what, ", dec_apr_ready after the final set"}, "0", "1");
        reg_check(SLOTS, 32'(slots), 32'hFFFF, {what, ", SLOTS"});
    endtask

    // Slot N takes COMMIT at its start, one clk edge before the core enters a
    // minimum rst_n that is first sampled low at C+2, C being the clk edge of
    // slot N's last symbol. The staging set X runs two passes where the
    // staging reset values run one.
    task automatic ack_in_reset(bit aclk_phase);
        string       what;
        int          number;
        bit          commit_clear;
        bit          taken_set;
        logic [31:0] control;
        logic [31:0] status;
        bit          counted;
        int          passes;

        what = {"acknowledge at core reset, C ", phase_name(aclk_phase)};
        stage = what;
        reset_both();
        ext_words  = 0;
        ext_passes = 0;
        pass_word  = 0;
        reg_write(ITER, 32'h1);
        reg_write(IRQ_EN, 32'h8);
        reg_write(CTRL, 32'h1);
        reg_check(CTRL, 32'h1, 32'h1, {what, ", COMMIT before slot N"});
        reg_check(STATUS, 32'h0, EVENTS | CORE_RESET, {what, ", STATUS before slot N"});

        // slot N, reset at its start
        send_taps(TAP_WORDS, 1'b1);
        send_symbols(SYM_WORDS - 1, 1'b0);
        number = edge_ahead(aclk_phase);
        if (!aclk_phase)
            guard_irq({what, ", irq with TAKEN enabled through the core reset"});
        fork
            symbol_at(number, 1'b1, {what, ", last symbol of slot N"});
            core_reset_min(number + 2);
            begin
                after_edge(number);
                commit_clear = 0;
                taken_set    = 0;
                while (clk_edge < number + 80) begin
                    reg_read(CTRL, control);
                    if (!aclk_phase && control[0] !== 1'b1)
                        fail({what, ", COMMIT through the core reset"}, "1", $sformatf("%0d", control[0]));
                    else if ((commit_clear || taken_set) && control[0] !== 1'b0)
                        fail({what, ", COMMIT"}, pick(taken_set, "0 after TAKEN read 1", "0 after it read 0"),
                             $sformatf("%0d", control[0]));
                    commit_clear = commit_clear || control[0] === 1'b0;
                    reg_read(STATUS, status);
                    if (!aclk_phase && status[3] !== 1'b0)
                        fail({what, ", TAKEN through the core reset"}, "0", $sformatf("%0d", status[3]));
                    else if (commit_clear && status[3] !== 1'b1)
                        fail({what, ", TAKEN"}, "1 after COMMIT read 0", $sformatf("%0d", status[3]));
                    taken_set = taken_set || status[3] === 1'b1;
                end
            end
        join

        aclk_cycles(50);
        reg_read(CTRL, control);
        reg_read(STATUS, status);
        counted = control[0] === 1'b0;
        if (status[3] !== counted || irq !== counted)
            fail({what, ", state after the core reset"}, "TAKEN and irq set exactly when COMMIT is clear",
                 $sformatf("COMMIT %0d, TAKEN %0d, irq %0d", control[0], status[3], irq));
        if (aclk_phase)
            note($sformatf("acknowledge %s, COMMIT %0d, TAKEN %0d", pick(counted, "counted", "not counted"),
                           control[0], status[3]));
        release_irq();
        if (counted)
            clear_events();

        // slot N+1
        guard_irq({what, ", irq before the last transfer of slot N+1"});
        fork
            send_taps(TAP_WORDS, 1'b1);
            send_symbols(SYM_WORDS, 1'b1);
        join
        number = tap_edge > sym_edge ? tap_edge : sym_edge;
        release_irq();
        after_edge(number + TAKEN_EDGES + 1);
        if (aclk_phase && counted) begin
            // The commit was taken before the reset, so slot N+1 runs under the
            // staging reset values that the core reset restored.
            if (irq)
                fail({what, ", irq at slot N+1 with COMMIT clear"}, "irq 0", "irq 1");
            reg_check(STATUS, 32'h0, EVENTS | CORE_RESET, {what, ", STATUS at slot N+1"});
            passes = 1;
        end else begin
            if (!irq)
                fail({what, ", irq at slot N+1"}, $sformatf("irq 1 within 8 aclk cycles of clk edge %0d", number),
                     "irq 0");
            reg_check(CTRL, 32'h0, 32'h1, {what, ", COMMIT once slot N+1 starts"});
            reg_check(STATUS, TAKEN, EVENTS | CORE_RESET, {what, ", STATUS once slot N+1 starts"});
            passes = 2;
        end
        check_passes(passes, {what, ", slot N+1"});
        clear_events();
    endtask

    // The builder starts slot N at C+3, and its acknowledge is counted at the
    // next aclk edge. With C between aclk edges that edge is C+5, when the
    // core is in reset, so the acknowledge is not counted. COMMIT stays set
    // and slot N+1 takes the set. With C on an aclk edge the acknowledge,
    // taken before the core is in reset, meets C+4 and may be counted. TAKEN
    // is then set with COMMIT clear, and slot N+1 runs under the staging
    // reset values that rst_n restores. If it is not counted, the outcome is
    // that of the other phase.
    task automatic test_ack_reset();
        watchdog_edges = 400000;
        ack_in_reset(1'b0);
        ack_in_reset(1'b1);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "none";

        // power-up reset
        repeat (10) @(negedge clk);
        rst_n   = 1'b1;
        aresetn = 1'b1;
        aclk_cycles(4);
        windows_armed = 1;

        case (test_name)
            "error_pair": test_error_pair();
            "irq_reset":  test_irq_reset();
            "ack_reset":  test_ack_reset();
            default:      fail("plusarg +test", "error_pair, irq_reset or ack_reset", test_name);
        endcase
        finish_run();
    end

endmodule
