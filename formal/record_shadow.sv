// =============================================================================
// record_shadow.sv : copy of fill record 3, as written or mutated
// =============================================================================

module record_shadow #(
  parameter bit MUTANT = 1'b0
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       mark_stale,
  input  logic       alloc_pick,
  input  logic       offer_go,
  input  logic       offer_taken,
  input  logic       written,
  input  logic [1:0] written_id,
  input  logic       cancelled,
  input  logic [1:0] cancelled_id,
  output logic [2:0] state,
  output logic [1:0] hold,
  output logic       stale
);

  localparam logic [1:0] RECORD      = 2'd3;
  localparam int         HOLD_CYCLES = 4;

  // Codes of record_state_t in the miss handler
  localparam logic [2:0] FREE  = 3'd0;
  localparam logic [2:0] WAIT  = 3'd1;
  localparam logic [2:0] OFFER = 3'd2;
  localparam logic [2:0] SENT  = 3'd3;
  localparam logic [2:0] HOLD  = 3'd4;

  // The stale release compare loses bit 1 of the written id in the mutant
  logic [1:0] release_id;
  logic [1:0] hold_id;

  assign release_id = MUTANT ? {1'b0, written_id[0]} : written_id;
  assign hold_id    = written_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= FREE;
      hold  <= '0;
      stale <= 1'b0;
    end else begin
      case (state)
        FREE: begin
          if (alloc_pick) begin
            state <= WAIT;
            stale <= 1'b0;
          end
        end

        WAIT: begin
          if (mark_stale) begin
            state <= FREE;
          end else if (offer_go) begin
            state <= OFFER;
          end
        end

        OFFER: begin
          if (offer_taken) begin
            state <= SENT;
            stale <= stale | mark_stale;
          end else if (mark_stale) begin
            state <= FREE;
          end
        end

        SENT: begin
          if (mark_stale) begin
            stale <= 1'b1;
          end
          if ((cancelled && cancelled_id == RECORD)
              || ((written && release_id == RECORD) && (stale || mark_stale))) begin
            state <= FREE;
          end else if (written && hold_id == RECORD) begin
            state <= HOLD;
            hold  <= 2'(HOLD_CYCLES - 1);
          end
        end

        HOLD: begin
          hold <= hold - 2'd1;
          if (mark_stale || hold == 2'd0) begin
            state <= FREE;
          end
        end

        default: begin
          state <= FREE;
        end
      endcase
    end
  end

endmodule
