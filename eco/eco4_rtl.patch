# ==============================================================================
# eco4_rtl.patch : stale-walk requests counted in the old epoch, RTL
# ==============================================================================
# Applied after eco3_rtl.patch: a request of the new epoch that joins a walk
# marked by an invalidation moves to the old epoch, and version 0x04.
--- a/rtl/csr_slave.sv
+++ b/rtl/csr_slave.sv
@@ -85,7 +85,7 @@
   localparam logic [9:0] WORD_IRQ_STATUS    = 10'h018;
   localparam logic [9:0] WORD_IRQ_ENABLE    = 10'h019;
 
-  localparam logic [7:0] VERSION = 8'h03;
+  localparam logic [7:0] VERSION = 8'h04;
 
   localparam logic [1:0] RESP_OKAY   = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
--- a/rtl/iommu.sv
+++ b/rtl/iommu.sv
@@ -110,6 +110,8 @@
   logic [1:0]               maint_hold;
   logic                     epoch;
   logic                     mark_stale;
+  logic                     epoch_drain;
+  logic [1:0]               walk_moved;
   logic [1:0]               mop_valid;
   logic [1:0][1:0]          mop_kind;
   logic [1:0][7:0]          mop_set;
@@ -544,6 +546,7 @@
     .accept_count      (accept_count),
     .rsp_taken         (rsp_taken),
     .rsp_taken_epoch   (rsp_taken_epoch),
+    .walk_moved        (walk_moved),
     .core_ready        (core_ready),
     .maint_hold        (maint_hold),
     .mop_valid         (mop_valid),
@@ -571,6 +574,7 @@
     .fill_cancelled_id (fill_cancelled_id),
     .mark_stale        (mark_stale),
     .epoch             (epoch),
+    .epoch_drain       (epoch_drain),
     .inv_busy          (inv_busy),
     .inv_done_hold     (inv_done_hold),
     .ctx_busy          (ctx_busy),
@@ -584,6 +588,8 @@
     .clk               (clk),
     .reset             (core_reset),
     .mark_stale        (mark_stale),
+    .epoch             (epoch),
+    .epoch_drain       (epoch_drain),
     .mr_valid          (s4_miss),
     .mr_port           (mr_port),
     .mr_tag            (mr_tag),
@@ -626,6 +632,7 @@
     .dr_ppage          (dr_ppage),
     .dr_status         (dr_status),
     .dr_epoch          (dr_epoch),
+    .walk_moved        (walk_moved),
     .drain_free        (drain_free),
     .flt_valid         (flt_valid[2]),
     .flt_status        (flt_status[2]),
--- a/rtl/maintenance.sv
+++ b/rtl/maintenance.sv
@@ -41,6 +41,7 @@
   input  logic [1:0]          accept_count,
   input  logic [3:0]          rsp_taken,
   input  logic [3:0]          rsp_taken_epoch,
+  input  logic [1:0]          walk_moved,
 
   output logic                core_ready,
   output logic [1:0]          maint_hold,
@@ -76,6 +77,7 @@
 
   output logic                mark_stale,
   output logic                epoch,
+  output logic                epoch_drain,
   output logic                inv_busy,
   output logic                inv_done_hold,
   output logic                ctx_busy,
@@ -215,6 +217,7 @@
   logic [3:0]      taken_late;
   logic [3:0]      taken_late_epoch;
   logic [1:0][6:0] outstanding;
+  logic [1:0][6:0] counted;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -230,6 +233,24 @@
     end
   end
 
+  // Requests that joined a marked walk in the new epoch leave its count for
+  // the old one's. The moves cross the block from the miss handler and are
+  // registered again here, two cycles after the link, which is still before
+  // the walk's own old-epoch request can be taken and counted.
+  logic [1:0] moved_late;
+
+  always_ff @(posedge clk) begin
+    moved_late <= walk_moved;
+  end
+
+  always_comb begin
+    logic [6:0] moved;
+    moved = 7'(moved_late[0]) + 7'(moved_late[1]);
+    for (int e = 0; e < 2; e++) begin
+      counted[e] = (epoch == 1'(e)) ? outstanding[e] - moved : outstanding[e] + moved;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       outstanding <= '0;
@@ -242,12 +263,14 @@
         for (int p = 0; p < PORTS; p++) begin
           removed = removed + 7'(taken_late[p] & (taken_late_epoch[p] == 1'(e)));
         end
-        outstanding[e] <= outstanding[e] + added - removed;
+        outstanding[e] <= counted[e] + added - removed;
       end
     end
   end
 
-  assign old_epoch_clear = (outstanding[~epoch] == 7'd0) & ~((accept_late != 2'd0) & (accept_late_epoch != epoch));
+  assign epoch_drain = (inv_phase == PHASE_DRAIN);
+
+  assign old_epoch_clear = (counted[~epoch] == 7'd0) & ~((accept_late != 2'd0) & (accept_late_epoch != epoch));
 
   // --------------------------------------------------------------------------
   // Context write
--- a/rtl/miss_handler.sv
+++ b/rtl/miss_handler.sv
@@ -10,6 +10,8 @@
   input  logic                     clk,
   input  logic                     reset,
   input  logic                     mark_stale,
+  input  logic                     epoch,
+  input  logic                     epoch_drain,
 
   input  logic [1:0]               mr_valid,
   input  logic [1:0][1:0]          mr_port,
@@ -59,6 +61,7 @@
   output logic [39:0]              dr_ppage,
   output logic [1:0]               dr_status,
   output logic                     dr_epoch,
+  output logic [1:0]               walk_moved,
   output logic                     drain_free,
 
   output logic                     flt_valid,
@@ -278,6 +281,9 @@
   logic [1:0]                 link_read;
   logic [1:0]                 link_write;
   logic [1:0][1:0]            link_status;
+  logic [1:0]                 prior_stale;
+  logic [1:0]                 link_stale;
+  logic [1:0]                 epoch_moved;
 
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
@@ -324,9 +330,19 @@
         link_write[b] = outcome_write;
       end
       link_status[b] = request_status(link_walk_status[b], link_read[b], link_write[b], match_write[b]);
+
+      // A request of the new epoch that joins a marked walk gets the old
+      // translation, so it is counted in the old epoch until it is taken.
+      link_stale[b] = ~from_record[b] & ((|(match_slot_hit[b] & slot_stale)) | (from_prior[b] & prior_stale[b]));
+      epoch_moved[b] = match_valid[b] & link_stale[b] & epoch_drain & (match_epoch[b] == epoch);
     end
   end
 
+  // No reset: it follows match_valid, which clears in reset, a cycle later.
+  always_ff @(posedge clk) begin
+    walk_moved <= epoch_moved;
+  end
+
   // A miss record equal to the one before it on its bank follows that one
   // onto the slot it created, which its own compare could not see.
   always_ff @(posedge clk) begin
@@ -339,6 +355,7 @@
 
   always_ff @(posedge clk) begin
     prior_slot <= new_slot;
+    prior_stale <= match_stale | {2{mark_stale}};
   end
 
   // ------------------------------------------------------------------------
@@ -785,7 +802,7 @@
         entry_tag[new_entry[b]] <= match_tag[b];
         entry_write[new_entry[b]] <= match_write[b];
         entry_slot[new_entry[b]] <= link_slot[b];
-        entry_epoch[new_entry[b]] <= match_epoch[b];
+        entry_epoch[new_entry[b]] <= match_epoch[b] ^ epoch_moved[b];
         entry_sid[new_entry[b]] <= match_sid[b];
         entry_domain[new_entry[b]] <= match_domain[b];
         entry_page[new_entry[b]] <= match_page[b];
