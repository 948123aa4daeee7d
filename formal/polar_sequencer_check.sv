// Properties of the polar sequencer inside the decoder, proved by scripts/formal.sh (make formal).
// They show that two mutants of the sequencer cannot change what the block does:
// - go_idle: the decoder starts the walk only while it is idle after reset or done. The control
//   mutant in bottom's logic differs from the design only when go is high in another phase.
// - fetch_kind: no fetch step belongs to a pair op. The control mutant in second_frozen's logic
//   differs from the design only on a fetch step of a pair op.
module polar_sequencer_check (
  input logic       clk,
  input logic       reset,
  input logic       go,
  input logic       fetching,
  input logic [2:0] phase,
  input logic [2:0] kind
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_DONE = 3'd5;
  localparam logic [2:0] KIND_PAIR = 3'd4;

  // The first cycle resets the decoder; reset may come again at any time after.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started) begin
      assume (reset);
    end else if (!reset) begin
      go_idle: assert (!go || phase == PHASE_IDLE || phase == PHASE_DONE);
      fetch_kind: assert (!(fetching && kind == KIND_PAIR));
    end
  end

endmodule

bind polar_sequencer polar_sequencer_check u_check (
  .clk      (clk),
  .reset    (reset),
  .go       (go),
  .fetching (fetching),
  .phase    (phase),
  .kind     (kind)
);
