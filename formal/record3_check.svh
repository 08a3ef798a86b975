// =============================================================================
// record3_check.svh : record 3 of the miss handler against its copies
// =============================================================================
// Included at the end of a copy of the miss handler. The plain copy must track
// record 3 exactly. The mutated copy stands for record 3 of the mutant, and
// every reader of record 3 must see the same through it, so the mutant's other
// state and its outputs never leave those of this design.

  logic       check_start = 1'b1;
  logic       offer_go;
  logic       record_bank;
  logic [2:0] plain_state;
  logic [1:0] plain_hold;
  logic       plain_stale;
  logic [2:0] mutant_state;
  logic [1:0] mutant_hold;
  logic       mutant_stale;
  logic       lower_free;
  logic       lower_spare;
  logic       mutant_matchable;
  logic       mutant_offered;
  logic       mutant_pick;
  logic       mutant_spare;

  always_ff @(posedge clk) begin
    check_start <= 1'b0;
  end

  assign record_bank = record_page[3][0];
  assign offer_go = (offer_load[0] && offer_pick[0][3]) || (offer_load[1] && offer_pick[1][3]);

  record_shadow #(.MUTANT(1'b0)) u_plain (
    .clk          (clk),
    .reset        (reset),
    .mark_stale   (mark_stale),
    .alloc_pick   (record_alloc_pick[3]),
    .offer_go     (offer_go),
    .offer_taken  (offer_taken[record_bank]),
    .written      (fill_written[record_bank]),
    .written_id   (fill_written_id[record_bank]),
    .cancelled    (fill_cancelled[record_bank]),
    .cancelled_id (fill_cancelled_id[record_bank]),
    .state        (plain_state),
    .hold         (plain_hold),
    .stale        (plain_stale)
  );

  record_shadow #(.MUTANT(1'b1)) u_mutant (
    .clk          (clk),
    .reset        (reset),
    .mark_stale   (mark_stale),
    .alloc_pick   (record_alloc_pick[3]),
    .offer_go     (offer_go),
    .offer_taken  (offer_taken[record_bank]),
    .written      (fill_written[record_bank]),
    .written_id   (fill_written_id[record_bank]),
    .cancelled    (fill_cancelled[record_bank]),
    .cancelled_id (fill_cancelled_id[record_bank]),
    .state        (mutant_state),
    .hold         (mutant_hold),
    .stale        (mutant_stale)
  );

  // Readers of record 3, evaluated on the mutated copy
  always_comb begin
    lower_free = 1'b0;
    lower_spare = 1'b0;
    for (int r = 0; r < 3; r++) begin
      lower_free = lower_free | (record_state[r] == RECORD_FREE);
      lower_spare = lower_spare | ((record_state[r] == RECORD_FREE) & ~record_alloc_pick[r]);
    end
    mutant_matchable = (mutant_state != 3'(RECORD_FREE)) & ~mutant_stale;
    mutant_offered = (mutant_state == 3'(RECORD_WAIT)) & ~mutant_stale;
    mutant_pick = record_alloc & (mutant_state == 3'(RECORD_FREE)) & ~lower_free;
    mutant_spare = lower_spare | ((mutant_state == 3'(RECORD_FREE)) & ~mutant_pick);
  end

  // The power-up state is the same in both designs, so the first cycle is not compared
  always_comb begin
    if (!check_start) begin
`ifdef RECORD3_COMPARE
      assert (plain_state == 3'(record_state[3]) && plain_hold == record_hold[3] && plain_stale == record_stale[3]);
      assert (mutant_matchable == record_matchable[3]);
      assert (mutant_offered == ((record_state[3] == RECORD_WAIT) & ~record_stale[3]));
      assert (mutant_pick == record_alloc_pick[3]);
      assert (mutant_spare == record_spare);
`endif
    end
  end
