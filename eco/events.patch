# ==============================================================================
# events.patch    Event toggles held two cycles, irq and CORE_RESET in reset
# ==============================================================================

--- a/rtl/batumira_jd.sv
+++ b/rtl/batumira_jd.sv
@@ -332,6 +332,7 @@
         .cfg_iter          (cfg_iter),
         .cfg_commit        (cfg_commit),
         .axi_in_reset      (axi_in_reset),
+        .core_reset_n      (core_rst_n),
         .commit_ack_toggle (commit_ack_toggle),
         .error_toggle      (error_toggle),
         .core_in_reset     (core_in_reset),
--- a/rtl/jd_axi_regs.sv
+++ b/rtl/jd_axi_regs.sv
@@ -288,7 +288,9 @@
 
     assign cfg_codes = {codes_hi, codes_lo};
 
-    assign irq = |(status & irq_en);
+    // The bus channels close one edge before the registers clear, and irq
+    // closes with them.
+    assign irq = aresetn & |(status & irq_en);
 
     // ------------------------------------------------------------------------
     // Read data
--- a/rtl/jd_pass_seq.sv
+++ b/rtl/jd_pass_seq.sv
@@ -34,6 +34,7 @@
     input  logic [2:0]            cfg_iter,
     input  logic                  cfg_commit,
     input  logic                  axi_in_reset,
+    input  logic                  core_reset_n,
     output logic                  commit_ack_toggle,
     output logic [2:0]            error_toggle,
     output logic                  core_in_reset,
@@ -114,12 +115,12 @@
     // Reset status
     // ------------------------------------------------------------------------
 
+    // The level follows the synchronizer, one cycle ahead of this unit's own
+    // reset copy, so that it rises at the edge where the core's ports close.
+    // A toggle that the sequencer flips up to that edge is then counted or
+    // masked, and never counted once its effect has been cleared.
     always_ff @(posedge clk) begin
-        if (!rst_n) begin
-            core_in_reset <= 1'b1;
-        end else begin
-            core_in_reset <= 1'b0;
-        end
+        core_in_reset <= !core_reset_n;
     end
 
     // ------------------------------------------------------------------------
@@ -428,11 +429,26 @@
     // Error toggles
     // ------------------------------------------------------------------------
 
+    // The register file samples a toggle once an aclk period, so every value
+    // must stay for two clk cycles. After a flip, no toggle flips in the next
+    // cycle, and an error that arrives then waits one cycle.
+    logic [2:0] error_request;
+    logic [2:0] error_flip;
+    logic [2:0] error_wait;
+    logic       error_flipped;
+
+    assign error_request = {apr_error, sym_error, tap_error} | error_wait;
+    assign error_flip    = error_flipped ? 3'b000 : error_request;
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
-            error_toggle <= '0;
+            error_toggle  <= '0;
+            error_wait    <= '0;
+            error_flipped <= 1'b0;
         end else begin
-            error_toggle <= error_toggle ^ {apr_error, sym_error, tap_error};
+            error_toggle  <= error_toggle ^ error_flip;
+            error_wait    <= error_flipped ? error_request : 3'b000;
+            error_flipped <= |error_flip;
         end
     end
 
