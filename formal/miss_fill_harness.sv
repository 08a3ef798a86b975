// =============================================================================
// miss_fill_harness.sv : miss handler and maintenance joined by fill handshake
// =============================================================================
// The two are joined as in the iommu top level. Every other input is free,
// which the rest of the design only narrows, so a property proved here holds
// in the block.

module miss_fill_harness
  import iommu_pkg::*;
#(
  parameter int WALKERS = 4
) (
  input  logic                     clk,
  input  logic                     reset,

  // Control strobes and lookup results of the maintenance unit
  input  logic                     ctl_phase,
  input  logic                     inv_strobe,
  input  logic [1:0]               inv_kind,
  input  logic [15:0]              inv_domain,
  input  logic [35:0]              inv_page,
  input  logic                     ctx_strobe,
  input  logic [7:0]               ctx_sid,
  input  logic                     ctx_valid,
  input  logic [15:0]              ctx_domain,
  input  logic [35:0]              ctx_base,
  input  logic [4:0]               ctx_log2,
  input  logic [1:0]               mres_valid,
  input  logic [1:0][7:0]          mres_valid_ways,
  input  logic [1:0][7:0]          mres_match_ways,
  input  logic [1:0]               query_done,
  input  logic [1:0][2:0]          query_way,
  input  logic [1:0]               accept_count,
  input  logic [3:0]               rsp_taken,
  input  logic [3:0]               rsp_taken_epoch,

  // Miss records, walkers and walk queues of the miss handler
  input  logic [1:0]               mr_valid,
  input  logic [1:0][1:0]          mr_port,
  input  logic [1:0][7:0]          mr_tag,
  input  logic [1:0]               mr_write,
  input  logic [1:0][7:0]          mr_sid,
  input  logic [1:0][15:0]         mr_domain,
  input  logic [1:0][35:0]         mr_page,
  input  logic [1:0][35:0]         mr_base,
  input  logic [1:0][4:0]          mr_log2,
  input  logic [1:0]               mr_epoch,
  input  logic [1:0]               mr_stale,
  input  logic [WALKERS-1:0]       wk_idle,
  input  logic [WALKERS-1:0]       wk_outcome_valid,
  input  logic [WALKERS-1:0][1:0]  wk_outcome_status,
  input  logic [WALKERS-1:0][39:0] wk_outcome_ppage,
  input  logic [WALKERS-1:0]       wk_outcome_read,
  input  logic [WALKERS-1:0]       wk_outcome_write,
  input  logic [3:0]               wq_ready
);

  logic            mark_stale;
  logic [1:0]      fill_ready;
  logic [1:0]      fill_written;
  logic [1:0][1:0] fill_written_id;
  logic [1:0]      fill_cancelled;
  logic [1:0][1:0] fill_cancelled_id;
  logic [1:0]      fill_valid;
  logic [1:0][1:0] fill_id;
  logic [1:0][15:0] fill_domain;
  logic [1:0][35:0] fill_page;
  logic [1:0][39:0] fill_ppage;
  logic [1:0]      fill_read;
  logic [1:0]      fill_write;

  // Reset in the first cycle, free afterwards
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (reset);
    end
  end

  maintenance u_maintenance (
    .clk               (clk),
    .reset             (reset),
    .ctl_phase         (ctl_phase),
    .inv_strobe        (inv_strobe),
    .inv_kind          (inv_kind),
    .inv_domain        (inv_domain),
    .inv_page          (inv_page),
    .ctx_strobe        (ctx_strobe),
    .ctx_sid           (ctx_sid),
    .ctx_valid         (ctx_valid),
    .ctx_domain        (ctx_domain),
    .ctx_base          (ctx_base),
    .ctx_log2          (ctx_log2),
    .fill_valid        (fill_valid),
    .fill_id           (fill_id),
    .fill_domain       (fill_domain),
    .fill_page         (fill_page),
    .fill_ppage        (fill_ppage),
    .fill_read         (fill_read),
    .fill_write        (fill_write),
    .mres_valid        (mres_valid),
    .mres_valid_ways   (mres_valid_ways),
    .mres_match_ways   (mres_match_ways),
    .query_done        (query_done),
    .query_way         (query_way),
    .accept_count      (accept_count),
    .rsp_taken         (rsp_taken),
    .rsp_taken_epoch   (rsp_taken_epoch),
    .core_ready        (),
    .maint_hold        (),
    .mop_valid         (),
    .mop_kind          (),
    .mop_set           (),
    .mop_way_mask      (),
    .mop_tag_word      (),
    .mop_data_word     (),
    .mop_ctx_sid       (),
    .mop_ctx_word      (),
    .mop_key_domain    (),
    .mop_key_page      (),
    .mop_domain_only   (),
    .query_valid       (),
    .query_set         (),
    .fill_touch_valid  (),
    .fill_touch_set    (),
    .fill_touch_way    (),
    .sweep_valid       (),
    .sweep_row         (),
    .fill_ready        (fill_ready),
    .fill_written      (fill_written),
    .fill_written_id   (fill_written_id),
    .fill_cancelled    (fill_cancelled),
    .fill_cancelled_id (fill_cancelled_id),
    .mark_stale        (mark_stale),
    .epoch             (),
    .inv_busy          (),
    .inv_done_hold     (),
    .ctx_busy          (),
    .ctx_done_hold     ()
  );

  miss_handler #(.WALKERS(WALKERS)) u_miss_handler (
    .clk               (clk),
    .reset             (reset),
    .mark_stale        (mark_stale),
    .mr_valid          (mr_valid),
    .mr_port           (mr_port),
    .mr_tag            (mr_tag),
    .mr_write          (mr_write),
    .mr_sid            (mr_sid),
    .mr_domain         (mr_domain),
    .mr_page           (mr_page),
    .mr_base           (mr_base),
    .mr_log2           (mr_log2),
    .mr_epoch          (mr_epoch),
    .mr_stale          (mr_stale),
    .wk_idle           (wk_idle),
    .wk_outcome_valid  (wk_outcome_valid),
    .wk_outcome_status (wk_outcome_status),
    .wk_outcome_ppage  (wk_outcome_ppage),
    .wk_outcome_read   (wk_outcome_read),
    .wk_outcome_write  (wk_outcome_write),
    .fill_ready        (fill_ready),
    .fill_written      (fill_written),
    .fill_written_id   (fill_written_id),
    .fill_cancelled    (fill_cancelled),
    .fill_cancelled_id (fill_cancelled_id),
    .wq_ready          (wq_ready),
    .wk_start          (),
    .wk_domain         (),
    .wk_page           (),
    .wk_base           (),
    .wk_log2           (),
    .wk_ack            (),
    .fill_valid        (fill_valid),
    .fill_id           (fill_id),
    .fill_domain       (fill_domain),
    .fill_page         (fill_page),
    .fill_ppage        (fill_ppage),
    .fill_read         (fill_read),
    .fill_write        (fill_write),
    .dr_valid          (),
    .dr_port           (),
    .dr_tag            (),
    .dr_ppage          (),
    .dr_status         (),
    .dr_epoch          (),
    .drain_free        (),
    .flt_valid         (),
    .flt_status        (),
    .flt_port          (),
    .flt_tag           (),
    .flt_sid           (),
    .flt_domain        (),
    .flt_page          ()
  );

  // ===========================================================================
  // Facts of the design
  // ===========================================================================
  // The mutated compare of record 3 matters only in the cycle of mark_stale,
  // which frees every fill record, and no record is allocated in the four
  // cycles after it. Each fact has a run of its own, and the comparison of
  // record 3 assumes all three.
  localparam logic [1:0] PHASE_MARK    = 2'd1;
  localparam logic [1:0] PHASE_SWEEP   = 2'd2;
  localparam logic [2:0] OP_FILL_WRITE = 3'd1;
  localparam logic [2:0] RECORD_FREE   = 3'd0;
  localparam logic [2:0] RECORD_OFFER  = 3'd2;
  localparam logic [2:0] RECORD_SENT   = 3'd3;
  localparam logic [2:0] RECORD_HOLD   = 3'd4;

  logic       record_bank;
  logic       release_differs;
  logic [2:0] since_mark;
  logic       all_free;

  assign record_bank = u_miss_handler.record_page[3][0];
  assign release_differs = u_miss_handler.record_state[3] == RECORD_SENT
                         && !(fill_cancelled[record_bank] && fill_cancelled_id[record_bank] == 2'd3)
                         && fill_written[record_bank] && fill_written_id[record_bank] == 2'd3
                         && (u_miss_handler.record_stale[3] || mark_stale);

  always_ff @(posedge clk) begin
    if (reset) begin
      since_mark <= '0;
    end else if (mark_stale) begin
      since_mark <= 3'd1;
    end else if (since_mark == 3'd4) begin
      since_mark <= '0;
    end else if (since_mark != '0) begin
      since_mark <= since_mark + 3'd1;
    end
  end

  always_comb begin
    all_free = 1'b1;
    for (int r = 0; r < FILL_RECS; r++) begin
      all_free = all_free & (u_miss_handler.record_state[r] == RECORD_FREE);
    end
  end

  always_comb begin
    if (!first_cycle) begin
`ifdef FACT_RELEASE
      assert (!release_differs || mark_stale);
`elsif FACT_ALLOC
      assert (since_mark == '0 || !u_miss_handler.record_alloc);
`elsif FACT_FREE
      assert (since_mark != 3'd1 || all_free);
`elsif RECORD3_COMPARE
      assume (!release_differs || mark_stale);
      assume (since_mark == '0 || !u_miss_handler.record_alloc);
      assume (since_mark != 3'd1 || all_free);
`endif
    end
  end

`ifdef FACT_FREE
  // Fill handshake invariants, which make the free fact inductive: a sent
  // record owns its bank's fill engine, which ends in a write or a cancel, and
  // mark_stale is high exactly in the marking phase, when no fill is taken.
  always_comb begin
    if (!first_cycle) begin
      assert (mark_stale == (u_maintenance.inv_phase == PHASE_MARK));
      assert (!u_maintenance.core_ready || u_maintenance.sweep_count[8]);
      for (int b = 0; b < BANKS; b++) begin
        assert (u_maintenance.fill_active[b] == (u_maintenance.fill_timer[b] != 3'd0));
        assert (u_maintenance.fill_timer[b] <= 3'd5);
        assert (!u_maintenance.fill_active[b]
                || (u_maintenance.sweep_count[8] && u_maintenance.inv_phase != PHASE_SWEEP));
        assert (!(u_maintenance.fill_active[b] && u_maintenance.fill_timer[b] == 3'd4)
                || (u_maintenance.plan_valid[b] && u_maintenance.plan_op[b] == OP_FILL_WRITE));
        assert (!(u_maintenance.fill_active[b] && u_maintenance.fill_timer[b] == 3'd5) || fill_written[b]);
        assert (!(u_maintenance.fill_active[b] && u_maintenance.fill_timer[b] >= 3'd2)
                || fill_written_id[b] == u_maintenance.held_fill_id[b]);
        assert (!u_miss_handler.offer_valid[b]
                || (u_miss_handler.record_state[u_miss_handler.offer_id[b]] == RECORD_OFFER
                    && u_miss_handler.record_page[u_miss_handler.offer_id[b]][0] == 1'(b)));
      end
      for (int r = 0; r < FILL_RECS; r++) begin
        assert (u_miss_handler.record_state[r] <= RECORD_HOLD);
        assert (u_miss_handler.record_state[r] != RECORD_SENT
                || (u_maintenance.fill_active[u_miss_handler.record_page[r][0]]
                    && u_maintenance.held_fill_id[u_miss_handler.record_page[r][0]] == 2'(r)
                    && !u_miss_handler.record_stale[r]));
        assert (u_miss_handler.record_state[r] != RECORD_OFFER
                || (u_miss_handler.offer_valid[u_miss_handler.record_page[r][0]]
                    && u_miss_handler.offer_id[u_miss_handler.record_page[r][0]] == 2'(r)
                    && !u_miss_handler.record_stale[r]));
      end
    end
  end
`endif

endmodule
