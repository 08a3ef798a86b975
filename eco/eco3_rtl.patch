# ==============================================================================
# eco3_rtl.patch : interrupt on a completed context write, RTL
# ==============================================================================
# Applied after eco1_rtl.patch: IRQ_STATUS[3], IRQ_ENABLE[3] and version 0x03.
--- a/rtl/csr_slave.sv
+++ b/rtl/csr_slave.sv
@@ -85,7 +85,7 @@
   localparam logic [9:0] WORD_IRQ_STATUS    = 10'h018;
   localparam logic [9:0] WORD_IRQ_ENABLE    = 10'h019;
 
-  localparam logic [7:0] VERSION = 8'h02;
+  localparam logic [7:0] VERSION = 8'h03;
 
   localparam logic [1:0] RESP_OKAY   = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
@@ -114,8 +114,9 @@
   logic        inv_busy_now;
   logic        ctx_busy_now;
   logic        inv_done_flag;
-  logic [2:0]  irq_enable;
-  logic [2:0]  irq_status;
+  logic        ctx_done_flag;
+  logic [3:0]  irq_enable;
+  logic [3:0]  irq_status;
 
   logic        write_known;
   logic        write_refused;
@@ -124,6 +125,7 @@
   logic        ctx_command;
   logic        fault_command;
   logic        irq_clear;
+  logic        irq_clear_ctx;
 
   logic [31:0] read_value;
   logic        read_known;
@@ -220,6 +222,7 @@
   assign ctx_command = (aw_word == WORD_CTX_CMD) & w_strobe[0];
   assign fault_command = (aw_word == WORD_FAULT_CMD) & w_strobe[0];
   assign irq_clear = (aw_word == WORD_IRQ_STATUS) & w_strobe[0] & w_data[2];
+  assign irq_clear_ctx = (aw_word == WORD_IRQ_STATUS) & w_strobe[0] & w_data[3];
   assign write_refused = ~write_known | (inv_command & inv_busy_now) | (ctx_command & ctx_busy_now);
   assign write_accepted = write_go & ~write_refused;
 
@@ -277,7 +280,7 @@
           ctx_log2 <= w_strobe[1] ? w_data[12:8] : ctx_log2;
         end
         WORD_IRQ_ENABLE: begin
-          irq_enable <= w_strobe[0] ? w_data[2:0] : irq_enable;
+          irq_enable <= w_strobe[0] ? w_data[3:0] : irq_enable;
         end
         default: begin
         end
@@ -339,7 +342,18 @@
     end
   end
 
-  assign irq_status = {inv_done_flag, fault_overflow != 8'd0, fault_head_present};
+  // A completed context write sets bit 3 as an invalidation sets bit 2
+  always_ff @(posedge ctl_clk) begin
+    if (ctl_reset) begin
+      ctx_done_flag <= 1'b0;
+    end else if (ctx_done_hold) begin
+      ctx_done_flag <= 1'b1;
+    end else if (write_accepted & irq_clear_ctx) begin
+      ctx_done_flag <= 1'b0;
+    end
+  end
+
+  assign irq_status = {ctx_done_flag, inv_done_flag, fault_overflow != 8'd0, fault_head_present};
 
   always_ff @(posedge ctl_clk) begin
     if (ctl_reset) begin
@@ -408,10 +422,10 @@
         read_value[31:16] = fault_head_domain;
       end
       WORD_IRQ_STATUS: begin
-        read_value[2:0] = irq_status;
+        read_value[3:0] = irq_status;
       end
       WORD_IRQ_ENABLE: begin
-        read_value[2:0] = irq_enable;
+        read_value[3:0] = irq_enable;
       end
       WORD_INV_CMD,
       WORD_CTX_CMD,
