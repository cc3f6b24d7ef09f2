# ==============================================================================
# jd_axi_regs.patch    Release 1.1: STATUS.TAKEN and its interrupt enable
# ==============================================================================

--- a/rtl/jd_axi_regs.sv
+++ b/rtl/jd_axi_regs.sv
@@ -58,8 +58,8 @@
     localparam logic [31:0] RESET_CODES_LO = 32'h7654_3210;
     localparam logic [31:0] RESET_CODES_HI = 32'hFEDC_BA98;
     localparam logic [11:0] RESET_NOISE    = 12'h100;
-    localparam logic [2:0]  RESET_IRQ_EN   = 3'h7;
-    localparam logic [31:0] VERSION        = 32'h0001_0000;
+    localparam logic [3:0]  RESET_IRQ_EN   = 4'h7;
+    localparam logic [31:0] VERSION        = 32'h0001_0100;
 
     localparam logic [1:0] RESP_OKAY   = 2'b00;
     localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -203,17 +203,22 @@
     // Registers
     // ------------------------------------------------------------------------
 
-    logic [2:0]  status;
-    logic [2:0]  irq_en;
+    logic [3:0]  status;
+    logic [3:0]  irq_en;
     logic [31:0] codes_lo;
     logic [31:0] codes_hi;
     logic        write_ok;
     logic        commit_set;
-    logic [2:0]  status_clear;
+    logic        taken_event;
+    logic [3:0]  status_clear;
 
     assign write_ok     = write_fire & ~write_error;
     assign commit_set   = write_ok & (aw_word == ADDR_CTRL) & w_strb[0] & w_data[0];
-    assign status_clear = {3{write_ok & (aw_word == ADDR_STATUS) & w_strb[0]}} & w_data[2:0];
+    assign status_clear = {4{write_ok & (aw_word == ADDR_STATUS) & w_strb[0]}} & w_data[3:0];
+
+    // TAKEN marks the acknowledge that clears COMMIT, so an acknowledge
+    // while COMMIT is clear sets nothing.
+    assign taken_event  = cfg_commit & ack_event;
 
     always_ff @(posedge aclk) begin
         if (!aresetn) begin
@@ -238,13 +243,13 @@
             end
 
             // A core event wins over a software clear in the same cycle
-            status <= (status & ~status_clear) | error_event;
+            status <= (status & ~status_clear) | {taken_event, error_event};
 
             if (write_ok) begin
                 case (aw_word)
                     ADDR_IRQ_EN: begin
                         if (w_strb[0]) begin
-                            irq_en <= w_data[2:0];
+                            irq_en <= w_data[3:0];
                         end
                     end
                     ADDR_CODES_LO: begin
@@ -294,8 +299,8 @@
     always_comb begin
         case (ar_word)
             ADDR_CTRL:     read_value = {31'd0, cfg_commit};
-            ADDR_STATUS:   read_value = {23'd0, core_in_reset, 5'd0, status};
-            ADDR_IRQ_EN:   read_value = {29'd0, irq_en};
+            ADDR_STATUS:   read_value = {23'd0, core_in_reset, 4'd0, status};
+            ADDR_IRQ_EN:   read_value = {28'd0, irq_en};
             ADDR_CODES_LO: read_value = codes_lo;
             ADDR_CODES_HI: read_value = codes_hi;
             ADDR_SCRAMBLE: read_value = {16'd0, cfg_scramble};
