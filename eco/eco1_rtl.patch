# ==============================================================================
# eco1_rtl.patch : access type in the fault record, RTL
# ==============================================================================
--- a/rtl/csr_slave.sv
+++ b/rtl/csr_slave.sv
@@ -45,6 +45,7 @@
   input  logic [7:0]  fault_head_sid,
   input  logic [15:0] fault_head_domain,
   input  logic [35:0] fault_head_page,
+  input  logic        fault_head_write,
   input  logic [4:0]  fault_count,
   input  logic [7:0]  fault_overflow,
 
@@ -84,7 +85,7 @@
   localparam logic [9:0] WORD_IRQ_STATUS    = 10'h018;
   localparam logic [9:0] WORD_IRQ_ENABLE    = 10'h019;
 
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
 
   localparam logic [1:0] RESP_OKAY   = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
@@ -394,6 +395,7 @@
       WORD_FAULT_INFO: begin
         read_value[1:0] = fault_head_status;
         read_value[3:2] = fault_head_port;
+        read_value[4] = fault_head_write;
         read_value[15:8] = fault_head_tag;
         read_value[23:16] = fault_head_sid;
         read_value[31] = fault_head_present;
--- a/rtl/fault_log.sv
+++ b/rtl/fault_log.sv
@@ -19,6 +19,7 @@
   input  logic [2:0][7:0]  rec_sid,
   input  logic [2:0][15:0] rec_domain,
   input  logic [2:0][35:0] rec_page,
+  input  logic [2:0]       rec_write,
 
   output logic            head_present,
   output logic [1:0]      head_status,
@@ -27,13 +28,14 @@
   output logic [7:0]      head_sid,
   output logic [15:0]     head_domain,
   output logic [35:0]     head_page,
+  output logic            head_write,
   output logic [4:0]      count,
   output logic [7:0]      overflow
 );
 
   localparam int DEPTH  = 16;
   localparam int INPUTS = 3;
-  localparam int WIDTH  = 2 + 2 + 8 + 8 + 16 + 36;
+  localparam int WIDTH  = 1 + 2 + 2 + 8 + 8 + 16 + 36;
 
   logic [WIDTH-1:0]        entry [DEPTH];
   logic [3:0]              read_pointer;
@@ -65,7 +67,7 @@
     accepted = 2'd0;
     dropped = 2'd0;
     for (int i = 0; i < INPUTS; i++) begin
-      record[i] = {rec_status[i], rec_port[i], rec_tag[i], rec_sid[i], rec_domain[i], rec_page[i]};
+      record[i] = {rec_write[i], rec_status[i], rec_port[i], rec_tag[i], rec_sid[i], rec_domain[i], rec_page[i]};
       accept[i] = rec_valid[i] & (5'(rank) < space);
       slot[i] = write_pointer + 4'(rank);
       rank = rank + 2'(rec_valid[i]);
@@ -108,7 +110,7 @@
   // --------------------------------------------------------------------------
   // The entries have no reset, so an empty log shows zeros rather than unknown fields
   assign head_present = (count != 5'd0);
-  assign {head_status, head_port, head_tag, head_sid, head_domain, head_page} =
+  assign {head_write, head_status, head_port, head_tag, head_sid, head_domain, head_page} =
     head_present ? entry[read_pointer] : '0;
 
 endmodule
--- a/rtl/iommu.sv
+++ b/rtl/iommu.sv
@@ -199,6 +199,7 @@
   logic [2:0][7:0]          flt_sid;
   logic [2:0][15:0]         flt_domain;
   logic [2:0][35:0]         flt_page;
+  logic [2:0]               flt_write;
 
   // Walkers
   logic [WALKERS-1:0]       wk_idle;
@@ -272,6 +273,7 @@
   logic [7:0]               fault_head_sid;
   logic [15:0]              fault_head_domain;
   logic [35:0]              fault_head_page;
+  logic                     fault_head_write;
   logic [4:0]               fault_count;
   logic [7:0]               fault_overflow;
 
@@ -413,6 +415,7 @@
     .flt_sid         (flt_sid[0]),
     .flt_domain      (flt_domain[0]),
     .flt_page        (flt_page[0]),
+    .flt_write       (flt_write[0]),
     .mres_valid      (mres_valid[0]),
     .mres_valid_ways (mres_valid_ways[0]),
     .mres_match_ways (mres_match_ways[0])
@@ -469,6 +472,7 @@
     .flt_sid         (flt_sid[1]),
     .flt_domain      (flt_domain[1]),
     .flt_page        (flt_page[1]),
+    .flt_write       (flt_write[1]),
     .mres_valid      (mres_valid[1]),
     .mres_valid_ways (mres_valid_ways[1]),
     .mres_match_ways (mres_match_ways[1])
@@ -629,7 +633,8 @@
     .flt_tag           (flt_tag[2]),
     .flt_sid           (flt_sid[2]),
     .flt_domain        (flt_domain[2]),
-    .flt_page          (flt_page[2])
+    .flt_page          (flt_page[2]),
+    .flt_write         (flt_write[2])
   );
 
   for (genvar index = 0; index < WALKERS; index++) begin : g_walker
@@ -769,6 +774,7 @@
     .rec_sid      (flt_sid),
     .rec_domain   (flt_domain),
     .rec_page     (flt_page),
+    .rec_write    (flt_write),
     .head_present (fault_head_present),
     .head_status  (fault_head_status),
     .head_port    (fault_head_port),
@@ -776,6 +782,7 @@
     .head_sid     (fault_head_sid),
     .head_domain  (fault_head_domain),
     .head_page    (fault_head_page),
+    .head_write   (fault_head_write),
     .count        (fault_count),
     .overflow     (fault_overflow)
   );
@@ -813,6 +820,7 @@
     .fault_head_sid     (fault_head_sid),
     .fault_head_domain  (fault_head_domain),
     .fault_head_page    (fault_head_page),
+    .fault_head_write   (fault_head_write),
     .fault_count        (fault_count),
     .fault_overflow     (fault_overflow),
     .inv_strobe         (inv_strobe),
--- a/rtl/lookup_pipe.sv
+++ b/rtl/lookup_pipe.sv
@@ -64,6 +64,7 @@
   output logic [7:0]  flt_sid,
   output logic [15:0] flt_domain,
   output logic [35:0] flt_page,
+  output logic        flt_write,
 
   output logic        mres_valid,
   output logic [7:0]  mres_valid_ways,
@@ -407,6 +408,7 @@
   assign flt_tag = mr_tag;
   assign flt_sid = mr_sid;
   assign flt_page = mr_page;
+  assign flt_write = mr_write;
 
   // --------------------------------------------------------------------------
   // S5: result to the response ports
--- a/rtl/miss_handler.sv
+++ b/rtl/miss_handler.sv
@@ -67,7 +67,8 @@
   output logic [7:0]               flt_tag,
   output logic [7:0]               flt_sid,
   output logic [15:0]              flt_domain,
-  output logic [35:0]              flt_page
+  output logic [35:0]              flt_page,
+  output logic                     flt_write
 );
 
   localparam int SLOT_BITS   = $clog2(WALK_SLOTS);
@@ -812,6 +813,7 @@
   logic [7:0]         drain_sid_next;
   logic [15:0]        drain_domain_next;
   logic [35:0]        drain_page_next;
+  logic               drain_write_next;
 
   always_comb begin
     logic earlier_above;
@@ -868,6 +870,7 @@
     drain_sid_next = '0;
     drain_domain_next = '0;
     drain_page_next = '0;
+    drain_write_next = 1'b0;
     for (int e = 0; e < PENDING; e++) begin
       drain_port_next = drain_port_next | ({2{drain_pick[e]}} & entry_port[e]);
       drain_tag_next = drain_tag_next | ({8{drain_pick[e]}} & entry_tag[e]);
@@ -877,6 +880,7 @@
       drain_sid_next = drain_sid_next | ({8{drain_pick[e]}} & entry_sid[e]);
       drain_domain_next = drain_domain_next | ({16{drain_pick[e]}} & entry_domain[e]);
       drain_page_next = drain_page_next | ({36{drain_pick[e]}} & entry_page[e]);
+      drain_write_next = drain_write_next | (drain_pick[e] & entry_write[e]);
     end
   end
 
@@ -890,6 +894,7 @@
       flt_sid <= drain_sid_next;
       flt_domain <= drain_domain_next;
       flt_page <= drain_page_next;
+      flt_write <= drain_write_next;
     end
   end
 
