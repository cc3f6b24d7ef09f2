# ==============================================================================
# batumira_jd_tb.patch    Release 1.1: bench of STATUS.TAKEN and its interrupt
# ==============================================================================

--- a/tb/batumira_jd_tb.sv
+++ b/tb/batumira_jd_tb.sv
@@ -41,6 +41,8 @@
   localparam logic [7:0] SLOTS    = 8'h24;
   localparam logic [7:0] VERSION  = 8'h3C;
 
+  localparam logic [31:0] BLOCK_VERSION = 32'h0001_0100;
+
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -306,6 +308,9 @@
   int          apr_sets_taken;
   int          apr_last_cycle;
   int          tap_last_cycle;
+  int          tap_last_acycle;
+  int          sym_last_cycle;
+  int          sym_last_acycle;
 
   function automatic bit gap(int percent);
     return $urandom_range(99) < percent;
@@ -317,6 +322,7 @@
       if (fe_tap_last) begin
         tap_slots_taken++;
         tap_last_cycle = cycle;
+        tap_last_acycle = acycle;
         note($sformatf("tap slot %0d ends, %0d transfers in all", tap_slots_taken, tap_taken));
       end
       if (tap_queue.size() > 0)
@@ -343,6 +349,8 @@
       sym_taken++;
       if (fe_sym_last) begin
         sym_slots_taken++;
+        sym_last_cycle = cycle;
+        sym_last_acycle = acycle;
         note($sformatf("symbol slot %0d ends, %0d transfers in all", sym_slots_taken, sym_taken));
       end
       if (sym_queue.size() > 0)
@@ -1075,13 +1083,207 @@
       fail("irq high after STATUS was cleared");
   endtask
 
-  task automatic check_quiet_status();
-    reg_check(STATUS, 32'h0);
+  // TAKEN stays set once a slot start has taken a commit. IRQ_EN bit 3
+  // resets to 0, so irq must stay low all the same.
+  task automatic check_quiet_status(bit taken = 0);
+    reg_check(STATUS, {28'h0, taken, 3'h0});
     if (irq)
       fail("irq high with no error");
   endtask
 
   // ==========================================================================
+  // Commit taken
+  // ==========================================================================
+
+  // With the builder idle and the bank free, TAKEN is set within this many
+  // aclk cycles of the later of the slot's last tap and last symbol.
+  localparam int TAKEN_CYCLES = 8;
+
+  // Polled reads accepted one aclk cycle before and in the cycle of the edge
+  // that set TAKEN, for CTRL (0, 1) and STATUS (2, 3)
+  int edge_reads [4];
+  int first_read_turn;
+
+  function automatic int last_acycle();
+    return (tap_last_cycle > sym_last_cycle) ? tap_last_acycle : sym_last_acycle;
+  endfunction
+
+  // A whole slot but the final word of one stream. Returns once every other
+  // word has been taken.
+  task automatic queue_held(int id, bit hold_symbols);
+    int start;
+
+    load_case(id);
+    for (int x = 0; x < TAP_WORDS - (hold_symbols ? 0 : 1); x++)
+      tap_queue.push_back({x == TAP_WORDS - 1, case_taps[id][x]});
+    for (int x = 0; x < SYM_WORDS - (hold_symbols ? 1 : 0); x++)
+      sym_queue.push_back({x == SYM_WORDS - 1, case_symbols[id][x]});
+    start = cycle;
+    while (tap_queue.size() > 0 || sym_queue.size() > 0) begin
+      @(posedge clk);
+      if (cycle - start > 4000) begin
+        fail("the words of a held slot were not taken");
+        finish_run();
+      end
+    end
+  endtask
+
+  // The held word, transferred at event_cycle
+  task automatic release_held(int id, bit hold_symbols, int event_cycle);
+    int slots;
+
+    while (cycle < event_cycle - 1)
+      @(posedge clk);
+    if (hold_symbols) begin
+      if (!fe_sym_ready)
+        fail("fe_sym_ready low ahead of a timed last symbol");
+      slots = sym_slots_taken;
+      sym_queue.push_back({1'b1, case_symbols[id][SYM_WORDS - 1]});
+      while (sym_slots_taken == slots)
+        @(posedge clk);
+    end else begin
+      if (!fe_tap_ready)
+        fail("fe_tap_ready low ahead of a timed last tap");
+      slots = tap_slots_taken;
+      tap_queue.push_back({1'b1, case_taps[id][TAP_WORDS - 1]});
+      while (tap_slots_taken == slots)
+        @(posedge clk);
+    end
+  endtask
+
+  // Waits with the bus idle. irq is sampled ahead of each edge, so TAKEN was
+  // set by the edge before the first one that sees irq high. That edge's aclk
+  // count is returned, or -1 on a timeout.
+  task automatic wait_irq(int limit, output int set_acycle);
+    int start;
+
+    start = acycle;
+    set_acycle = -1;
+    do begin
+      @(posedge aclk);
+      if (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)
+        fail("AXI access while irq was awaited");
+      if (acycle - start > limit) begin
+        fail($sformatf("irq did not rise within %0d aclk cycles", limit));
+        return;
+      end
+    end while (irq !== 1'b1);
+    set_acycle = acycle - 1;
+  endtask
+
+  task automatic check_taken_bound(int set_acycle, string what);
+    int delay;
+
+    if (set_acycle < 0)
+      return;
+    delay = set_acycle - last_acycle();
+    note($sformatf("%s: TAKEN set %0d aclk cycles after the later last transfer", what, delay));
+    if (delay < 1 || delay > TAKEN_CYCLES)
+      fail($sformatf("%s: TAKEN set %0d aclk cycles after the later last transfer", what, delay));
+  endtask
+
+  // Reads CTRL or STATUS back to back, from skew aclk cycles on, until a read
+  // has followed the rise of irq. A read samples its register in the cycle
+  // after its address handshake, so one accepted before the edge that set
+  // TAKEN must return the old state and every later one the new state.
+  task automatic poll_taken(logic [7:0] address, int skew, int limit, output int set_acycle);
+    logic [31:0] data;
+    logic [1:0]  response;
+    logic [31:0] old_state;
+    logic [31:0] new_state;
+    logic [31:0] expected;
+    int          accepts [$];
+    logic [31:0] values  [$];
+    int          start;
+    int          index;
+    bit          risen;
+
+    old_state = (address == CTRL) ? 32'h1 : 32'h0;
+    new_state = (address == CTRL) ? 32'h0 : 32'h8;
+    index     = (address == CTRL) ? 0 : 2;
+    start     = acycle;
+    risen     = 0;
+    set_acycle = -1;
+    fork
+      begin
+        do
+          @(posedge aclk);
+        while (irq !== 1'b1 && acycle - start <= limit);
+        if (irq === 1'b1) begin
+          set_acycle = acycle - 1;
+          risen = 1;
+        end
+      end
+      begin
+        repeat (skew + 1) @(posedge aclk);
+        do begin
+          axi_read_now(address, data, response);
+          if (response !== OKAY)
+            fail($sformatf("polled read of %02x answered %0d", address, response));
+          accepts.push_back(ar_accept);
+          values.push_back(data);
+        end while (!(risen && ar_accept > set_acycle) && acycle - start <= limit);
+      end
+    join
+    if (!risen) begin
+      fail($sformatf("irq did not rise while %02x was polled", address));
+      finish_run();
+      return;
+    end
+
+    foreach (accepts[i]) begin
+      expected = (accepts[i] >= set_acycle) ? new_state : old_state;
+      if (values[i] !== expected)
+        fail($sformatf("%02x read accepted %0d aclk cycles from the edge that set TAKEN returned %08x, expected %08x",
+                       address, accepts[i] - set_acycle, values[i], expected));
+      if (accepts[i] == set_acycle - 1)
+        edge_reads[index]++;
+      if (accepts[i] == set_acycle)
+        edge_reads[index + 1]++;
+    end
+  endtask
+
+  task automatic read_first_cycle(string reset_name, logic [7:0] address, logic [31:0] expected,
+                                  logic [31:0] mask = '1);
+    logic [31:0] data;
+    logic [1:0]  response;
+
+    axi_read_now(address, data, response);
+    if (response !== OKAY || (data & mask) !== (expected & mask))
+      fail($sformatf("%02x reads %08x (response %0d) in the first cycle after %s, expected %08x",
+                     address, data & mask, response, reset_name, expected & mask));
+  endtask
+
+  // A test slot's build cut short, so that the builder is idle again. The
+  // first access after the reset reads STATUS, IRQ_EN and VERSION in turn,
+  // and STATUS may still show CORE_RESET then.
+  task automatic abort_slot(logic [31:0] status, logic [31:0] enable = 32'hf);
+    core_reset(8, first_read_turn % 2);
+    case (first_read_turn % 3)
+      0:       read_first_cycle("rst_n", STATUS, status, ~32'h100);
+      1:       read_first_cycle("rst_n", IRQ_EN, enable);
+      default: read_first_cycle("rst_n", VERSION, BLOCK_VERSION);
+    endcase
+    first_read_turn++;
+  endtask
+
+  // The cycle for a last tap whose irq would rise at target, counted from
+  // the aclk edge at base, or 0 where no cycle fits the aclk phase
+  function automatic int tap_cycle_for(int base, int target, int set_latency [2]);
+    for (int candidate = base + 2; candidate < base + 60; candidate++)
+      if (candidate + set_latency[((candidate - base) % 2 == 0) ? 0 : 1] == target)
+        return candidate;
+    return 0;
+  endfunction
+
+  // COMMIT set and a slot of p1 queued, its final tap or symbol held
+  task automatic arm_slot(bit hold_symbols);
+    reg_write(CTRL, 32'h1);
+    queue_held(P1, hold_symbols);
+    @(posedge aclk);
+  endtask
+
+  // ==========================================================================
   // Random start state
   // ==========================================================================
 
@@ -1139,7 +1341,7 @@
     expect_slot(WL3);
 
     wait_done();
-    check_quiet_status();
+    check_quiet_status(1);
     reg_check(SLOTS, 4);
     $display("FIGURE cycles_per_group %0d", spacing_max);
     $display("FIGURE apr_to_ext_cycles %0d", latency_max);
@@ -1172,7 +1374,7 @@
     $display("stalls: %0d, group offsets covered: %0d of %0d", stall_count, covered, GROUP_CYCLES);
     if (covered != GROUP_CYCLES)
       fail($sformatf("stalls covered %0d of %0d group offsets", covered, GROUP_CYCLES));
-    check_quiet_status();
+    check_quiet_status(1);
     reg_check(SLOTS, 2);
   endtask
 
@@ -1191,7 +1393,7 @@
     expect_slot(RND);
 
     wait_done();
-    check_quiet_status();
+    check_quiet_status(1);
     reg_check(SLOTS, 2);
   endtask
 
@@ -1245,7 +1447,7 @@
     reg_check(CTRL, 32'h1);
     wait_done();
     reg_check(CTRL, 32'h0);
-    check_quiet_status();
+    check_quiet_status(1);
     reg_check(SLOTS, 3);
   endtask
 
@@ -1367,12 +1569,12 @@
       begin
         repeat (16) @(posedge clk);
         reg_read(STATUS, data);
-        if (data !== 32'h100)
-          fail($sformatf("STATUS reads %08x in core reset, expected 00000100", data));
+        if (data !== 32'h108)
+          fail($sformatf("STATUS reads %08x in core reset, expected 00000108", data));
       end
     join
     repeat (20) @(posedge clk);
-    check_quiet_status();
+    check_quiet_status(1);
     reg_check(SLOTS, 0);
     wait_commit_taken();
 
@@ -1391,7 +1593,7 @@
     core_reset_end();
     expect_errors(3'b001);
     wait_done();
-    check_quiet_status();
+    check_quiet_status(1);
     reg_check(SLOTS, 1);
     reg_check(CTRL, 32'h0);
   endtask
@@ -1547,7 +1749,7 @@
     queue_slot(WL3);
     expect_slot(WL3);
     wait_done();
-    check_quiet_status();
+    check_quiet_status(1);
     reg_check(SLOTS, 2);
     reg_check(CTRL, 32'h0);
   endtask
@@ -1572,7 +1774,7 @@
       axi_reset(8, 0);
     join
     axi_read_now(VERSION, data, response);
-    if (response !== OKAY || data !== 32'h0001_0000)
+    if (response !== OKAY || data !== BLOCK_VERSION)
       fail($sformatf("VERSION reads %08x (response %0d) in the first cycle after both resets", data, response));
     reg_check(CTRL, 32'h0);
     check_quiet_status();
@@ -1784,7 +1986,7 @@
     reg_check(NOISE, 32'h100);
     reg_check(ITER, 32'h0);
     reg_check(SLOTS, 32'h0);
-    reg_check(VERSION, 32'h0001_0000);
+    reg_check(VERSION, BLOCK_VERSION);
     if (irq)
       fail("irq high after reset");
 
@@ -1824,18 +2026,20 @@
     end
 
     // interrupt enable
-    reg_write(IRQ_EN, 32'hffff_fff8);
+    reg_write(IRQ_EN, 32'hffff_fff0);
     reg_check(IRQ_EN, 32'h0);
+    reg_write(IRQ_EN, 32'hffff_fff8);
+    reg_check(IRQ_EN, 32'h8);
     reg_write(IRQ_EN, 32'hffff_ffff);
-    reg_check(IRQ_EN, 32'h7);
+    reg_check(IRQ_EN, 32'hf);
     axi_write(IRQ_EN, 32'h0, 4'he, 0, response);
-    reg_check(IRQ_EN, 32'h7);
+    reg_check(IRQ_EN, 32'hf);
 
     // read-only registers
     reg_write(SLOTS, 32'hffff_ffff);
     reg_check(SLOTS, 32'h0);
     reg_write(VERSION, 32'h0);
-    reg_check(VERSION, 32'h0001_0000);
+    reg_check(VERSION, BLOCK_VERSION);
     reg_write(STATUS, 32'hffff_ffff);
     reg_check(STATUS, 32'h0);
 
@@ -1852,13 +2056,13 @@
     end
     foreach (rw[i])
       reg_check(rw[i], model[i]);
-    reg_check(IRQ_EN, 32'h7);
+    reg_check(IRQ_EN, 32'hf);
     reg_check(CTRL, 32'h0);
 
     // address bits 1:0 ignored
     for (int low = 1; low < 4; low++) begin
       reg_check(CODES_LO | 8'(low), model[0]);
-      reg_check(VERSION | 8'(low), 32'h0001_0000);
+      reg_check(VERSION | 8'(low), BLOCK_VERSION);
       axi_read(8'h0c | 8'(low), data, response);
       if (response !== SLVERR || data !== 32'h0)
         fail($sformatf("read of unmapped %02x answered %0d with %08x", 8'h0c | 8'(low), response, data));
@@ -2015,6 +2219,320 @@
     reg_check(STATUS, 32'h0);
   endtask
 
+  // Commits taken by slot starts: wl0 with its taps last and the bus idle,
+  // wl1 with its symbols sent while the builder is busy, and wl3 with its
+  // taps sent while bank 0 is in use. Then rst_n and aresetn around a
+  // commit, and TAKEN set as a write clears it, on slots of p1 that rst_n
+  // cuts short once their commit has been taken.
+  task automatic test_taken();
+    logic [31:0] data;
+    logic [1:0]  response;
+    int          set_acycle;
+    int          rise;
+    int          set_latency [2];
+    int          clear_latency;
+    int          write_delay;
+    int          base;
+    int          event_cycle;
+    int          reset_cycle;
+    int          ties;
+    bit          expected;
+    bit          taken;
+
+    watchdog_cycles = 200000;
+    reset_all();
+    load_case(WL1);
+    load_case(WL3);
+    load_case(RND);
+
+    // IRQ_EN bit 3
+    reg_check(IRQ_EN, 32'h7);
+    reg_check(STATUS, 32'h0);
+    reg_check(VERSION, BLOCK_VERSION);
+    reg_write(IRQ_EN, 32'h8);
+    reg_check(IRQ_EN, 32'h8);
+    axi_write(IRQ_EN, 32'h0, 4'h0, 0, response);
+    reg_check(IRQ_EN, 32'h8);
+    reg_write(IRQ_EN, 32'hf);
+    reg_check(IRQ_EN, 32'hf);
+
+    // late taps, bus idle
+    write_config(WL0);
+    reg_write(CTRL, 32'h1);
+    queue_held(WL0, 0);
+    expect_slot(WL0);
+    check_quiet_status();
+    @(posedge aclk);
+    release_held(WL0, 0, cycle + 5);
+    wait_irq(4 * TAKEN_CYCLES, set_acycle);
+    check_taken_bound(set_acycle, "wl0 with its taps last");
+
+    // handler stages the next set at once
+    axi_write_now(CODES_LO, case_codes[WL1][31:0], 4'hf, 0, response);
+    if (response !== OKAY)
+      fail($sformatf("staging write from the TAKEN handler answered %0d", response));
+    reg_write(CODES_HI, case_codes[WL1][63:32]);
+    reg_write(SCRAMBLE, {16'h0, case_scramble[WL1]});
+    reg_write(NOISE, {20'h0, case_noise[WL1]});
+    reg_write(ITER, case_passes[WL1] - 1);
+    reg_check(CTRL, 32'h0);
+    reg_check(CODES_LO, case_codes[WL1][31:0]);
+    reg_check(CODES_HI, case_codes[WL1][63:32]);
+    reg_check(SCRAMBLE, {16'h0, case_scramble[WL1]});
+    reg_check(NOISE, {20'h0, case_noise[WL1]});
+    reg_check(ITER, case_passes[WL1] - 1);
+
+    // clear and enable
+    reg_check(STATUS, 32'h8);
+    reg_write(STATUS, 32'h0);
+    axi_write(STATUS, 32'h8, 4'h0, 1, response);
+    reg_write(STATUS, 32'h7);
+    reg_check(STATUS, 32'h8);
+    if (irq !== 1'b1)
+      fail("irq low with TAKEN set and enabled");
+    reg_write(IRQ_EN, 32'h7);
+    repeat (2) @(posedge aclk);
+    if (irq !== 1'b0)
+      fail("irq high with TAKEN set and IRQ_EN bit 3 clear");
+    reg_write(IRQ_EN, 32'hf);
+    repeat (2) @(posedge aclk);
+    if (irq !== 1'b1)
+      fail("irq low once IRQ_EN bit 3 was set again");
+    reg_write(STATUS, 32'h8);
+    check_quiet_status();
+
+    // symbols while the builder is busy, taps once it is done, CTRL polled
+    reg_write(CTRL, 32'h1);
+    queue_slot(WL1);
+    expect_slot(WL1);
+    poll_taken(CTRL, 0, 30000, set_acycle);
+    check_taken_bound(set_acycle, "wl1 with its taps behind the builder");
+    if (sym_last_cycle > tap_last_cycle - TAP_WORDS)
+      fail("the symbols of wl1 did not arrive while the builder was busy");
+
+    // early taps, bank 0 in use, STATUS polled
+    write_config(WL3);
+    reg_write(CTRL, 32'h1);
+    reg_write(STATUS, 32'h8);
+    check_quiet_status();
+    queue_slot(WL3);
+    poll_taken(STATUS, 1, 40000, set_acycle);
+    check_taken_bound(set_acycle, "wl3 with its symbols held by bank 0");
+    if (apr_sets_taken != 3 || tap_last_cycle > apr_last_cycle || sym_last_cycle < apr_last_cycle)
+      fail("the taps of wl3 did not arrive while bank 0 was in use");
+    if (passes_done != 3)
+      fail($sformatf("%0d passes seen when the commit of wl3 was taken, expected 3", passes_done));
+
+    // rst_n in the middle of wl1, commit pending
+    write_config(RND);
+    reg_write(CTRL, 32'h1);
+    reg_write(STATUS, 32'h8);
+    check_quiet_status();
+    wait_words(3, 50);
+    reg_check(SLOTS, 1);
+    fork
+      begin
+        core_reset_begin(0);
+        core_reset_hold(40);
+        core_reset_end();
+      end
+      begin
+        repeat (16) @(posedge clk);
+        reg_read(STATUS, data);
+        if (data !== 32'h100)
+          fail($sformatf("STATUS reads %08x in core reset with COMMIT set, expected 00000100", data));
+        if (irq !== 1'b0)
+          fail("irq high in core reset with COMMIT set");
+      end
+    join
+    read_first_cycle("rst_n", STATUS, 32'h0, ~32'h100);
+    repeat (20) @(posedge aclk);
+    check_quiet_status();
+    reg_check(CTRL, 32'h1);
+
+    // pending commit taken by the first slot after rst_n, symbols last
+    queue_held(RND, 1);
+    release_held(RND, 1, cycle + 5);
+    wait_irq(4 * TAKEN_CYCLES, set_acycle);
+    check_taken_bound(set_acycle, "rnd after rst_n");
+    reg_check(CTRL, 32'h0);
+    reg_check(STATUS, 32'h8);
+    reg_write(STATUS, 32'h8);
+    abort_slot(32'h0);
+
+    // set latency at both clk phases, taps or symbols last
+    set_latency = '{-1, -1};
+    for (int round = 0; round < 4; round++) begin
+      arm_slot(round >= 2);
+      release_held(P1, round >= 2, cycle + 4 + round % 2);
+      wait_irq(4 * TAKEN_CYCLES, set_acycle);
+      rise = cycle;
+      check_taken_bound(set_acycle, (round >= 2) ? "p1 with its symbols last" : "p1 with its taps last");
+      if (round < 2 && set_acycle >= 0)
+        set_latency[(tap_last_cycle % 2 == rise % 2) ? 0 : 1] = rise - tap_last_cycle;
+      reg_check(CTRL, 32'h0);
+      reg_write(STATUS, 32'h8);
+      abort_slot(32'h0);
+    end
+    if (set_latency[0] < 0 || set_latency[1] < 0) begin
+      fail("TAKEN latency not measured at both clk phases");
+      finish_run();
+    end
+
+    // IRQ_EN bit 3 clear
+    reg_write(IRQ_EN, 32'h7);
+    arm_slot(0);
+    release_held(P1, 0, cycle + 4);
+    repeat (2 * TAKEN_CYCLES) begin
+      @(posedge aclk);
+      if (irq !== 1'b0)
+        fail("irq high with TAKEN set and IRQ_EN bit 3 clear");
+    end
+    reg_check(STATUS, 32'h8);
+    reg_write(IRQ_EN, 32'hf);
+    repeat (2) @(posedge aclk);
+    if (irq !== 1'b1)
+      fail("irq low once IRQ_EN bit 3 was set");
+    reg_write(STATUS, 32'h8);
+    abort_slot(32'h0);
+
+    // polled reads at every aclk offset from the edge that sets TAKEN
+    for (int round = 0; round < 6; round++) begin
+      arm_slot(0);
+      fork
+        release_held(P1, 0, cycle + 4);
+        poll_taken((round < 3) ? CTRL : STATUS, round % 3, 100, set_acycle);
+      join
+      check_taken_bound(set_acycle, "p1 polled");
+      reg_write(STATUS, 32'h8);
+      abort_slot(32'h0);
+    end
+    note($sformatf("polled reads at the edge before and at the set: CTRL %0d %0d, STATUS %0d %0d",
+                   edge_reads[0], edge_reads[1], edge_reads[2], edge_reads[3]));
+    foreach (edge_reads[i])
+      if (edge_reads[i] == 0)
+        fail($sformatf("no polled %s read %s the edge that set TAKEN",
+                       (i < 2) ? "CTRL" : "STATUS", (i % 2 == 0) ? "one cycle before" : "at"));
+
+    // clear latency
+    arm_slot(0);
+    release_held(P1, 0, cycle + 4);
+    wait_irq(4 * TAKEN_CYCLES, set_acycle);
+    abort_slot(32'h8);
+    @(posedge aclk);
+    base = cycle;
+    fork
+      axi_write_now(STATUS, 32'h8, 4'hf, 0, response);
+      begin
+        do
+          @(posedge aclk);
+        while (irq);
+        rise = cycle;
+      end
+    join
+    clear_latency = rise - write_accept_cycle;
+    write_delay   = write_accept_cycle - base;
+    note($sformatf("TAKEN set latency %0d/%0d, clear latency %0d, write acceptance %0d",
+                   set_latency[0], set_latency[1], clear_latency, write_delay));
+
+    // set and clear swept across each other, TAKEN set ahead of each
+    ties = 0;
+    taken = 0;
+    for (int offset = -5; offset <= 5; offset++) begin
+      @(posedge aclk);
+      if (tap_cycle_for(cycle, cycle + 24 + write_delay + clear_latency + offset, set_latency) == 0)
+        continue;
+      if (!taken) begin
+        arm_slot(0);
+        release_held(P1, 0, cycle + 4);
+        wait_irq(4 * TAKEN_CYCLES, set_acycle);
+        abort_slot(32'h8);
+      end
+      arm_slot(0);
+      base        = cycle;
+      event_cycle = tap_cycle_for(base, base + 24 + write_delay + clear_latency + offset, set_latency);
+      fork
+        begin
+          repeat (12) @(posedge aclk);
+          axi_write_now(STATUS, 32'h8, 4'hf, 0, response);
+        end
+        release_held(P1, 0, event_cycle);
+      join
+      repeat (2 * TAKEN_CYCLES) @(posedge aclk);
+      rise     = tap_last_cycle + set_latency[((tap_last_cycle - base) % 2 == 0) ? 0 : 1];
+      expected = rise >= write_accept_cycle + clear_latency;
+      if (rise == write_accept_cycle + clear_latency)
+        ties++;
+      reg_read(STATUS, data);
+      if (data[3] !== expected)
+        fail($sformatf("TAKEN %0d when set %0d cycles from its clear, expected %0d",
+                       data[3], rise - write_accept_cycle - clear_latency, expected));
+      taken = data[3];
+      reg_check(CTRL, 32'h0);
+      abort_slot({28'h0, taken, 3'h0});
+    end
+    $display("TAKEN set and clear met in the same cycle %0d times", ties);
+    if (ties == 0)
+      fail("TAKEN was never set in the cycle of its clear");
+    if (taken)
+      reg_write(STATUS, 32'h8);
+
+    // aresetn over the acknowledge, falling from 10 clk cycles ahead of the
+    // edge that would set TAKEN to 1 after it
+    for (int offset = -10; offset <= 1; offset++) begin
+      arm_slot(0);
+      base        = cycle;
+      event_cycle = base + 12;
+      reset_cycle = event_cycle + set_latency[0] - 2 + offset;
+      fork
+        release_held(P1, 0, event_cycle);
+        begin
+          while (cycle < reset_cycle - 1)
+            @(posedge clk);
+          axi_reset_begin(((reset_cycle - base) % 2 == 0) ? 0 : 1);
+          repeat (8) @(posedge clk);
+          axi_reset_end();
+          read_first_cycle("aresetn", STATUS, 32'h0);
+        end
+      join
+      reg_write(IRQ_EN, 32'hf);
+      repeat (2 * TAKEN_CYCLES) begin
+        @(posedge aclk);
+        if (irq !== 1'b0)
+          fail($sformatf("irq high after aresetn %0d clk cycles from an acknowledge", offset));
+      end
+      reg_read(STATUS, data);
+      if (data !== 32'h0)
+        fail($sformatf("STATUS reads %08x after aresetn %0d clk cycles from an acknowledge", data, offset));
+      reg_check(CTRL, 32'h0);
+      abort_slot(32'h0);
+    end
+
+    // aresetn alone clears a set COMMIT, and the next slot takes nothing
+    for (int round = 0; round < 2; round++) begin
+      reg_write(CTRL, 32'h1);
+      reg_check(CTRL, 32'h1);
+      axi_reset(8, round);
+      if (round == 0)
+        read_first_cycle("aresetn", IRQ_EN, 32'h7);
+      else
+        read_first_cycle("aresetn", VERSION, BLOCK_VERSION);
+      reg_write(IRQ_EN, 32'hf);
+      repeat (2 * TAKEN_CYCLES) @(posedge aclk);
+      check_quiet_status();
+      reg_check(CTRL, 32'h0);
+      queue_held(P1, 0);
+      release_held(P1, 0, cycle + 4);
+      repeat (2 * TAKEN_CYCLES) begin
+        @(posedge aclk);
+        if (irq !== 1'b0)
+          fail("irq high after a slot start with COMMIT cleared by aresetn");
+      end
+      check_quiet_status();
+      abort_slot(32'h0);
+    end
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2107,6 +2625,12 @@
     ar_accept         = 0;
     write_accept_cycle = 0;
     tap_last_cycle    = 0;
+    tap_last_acycle   = 0;
+    sym_last_cycle    = 0;
+    sym_last_acycle   = 0;
+    first_read_turn   = 0;
+    foreach (edge_reads[i])
+      edge_reads[i] = 0;
     aw_count          = 0;
     w_count           = 0;
     b_count           = 0;
@@ -2135,6 +2659,7 @@
       "reset_sweep":   test_reset_sweep();
       "reset_min":     test_reset_min();
       "axi":           test_axi();
+      "taken":         test_taken();
       default:         fail({"unknown test ", test_name});
     endcase
     finish_run();
