// Miter of re_ingress against re_ingress_mutant, a copy whose port_last resets to 1, the surviving
// mutant of the all-modules draw; scripts/formal.sh writes the copy and proves the miter.
// Every output must match, and beat_last must match while beat_valid is high: its one reader,
// dmrs_lane, takes it only as beat_valid && beat_last.
module re_ingress_miter (
  input logic         clk,
  input logic         reset,
  input logic         re_valid,
  input logic         re_first,
  input logic         re_last,
  input logic [127:0] re_data,
  input logic         admit,
  input logic [2:0]   cfg_re_shift,
  input logic [3:0]   cfg_bundles
);

  logic        ready [2];
  logic        valid [2];
  logic        pilot [2];
  logic        last [2];
  logic        first [2];
  logic [39:0] data_i [2];
  logic [39:0] data_q [2];
  logic        error [2];
  logic        ends [2];

  re_ingress u_design (
    .clk (clk), .reset (reset), .re_valid (re_valid), .re_first (re_first), .re_last (re_last),
    .re_data (re_data), .admit (admit), .cfg_re_shift (cfg_re_shift), .cfg_bundles (cfg_bundles),
    .re_ready (ready[0]), .beat_valid (valid[0]), .beat_pilot (pilot[0]), .beat_last (last[0]),
    .beat_first (first[0]), .beat_i (data_i[0]), .beat_q (data_q[0]), .framing_error (error[0]),
    .symbol_end (ends[0])
  );

  re_ingress_mutant u_mutant (
    .clk (clk), .reset (reset), .re_valid (re_valid), .re_first (re_first), .re_last (re_last),
    .re_data (re_data), .admit (admit), .cfg_re_shift (cfg_re_shift), .cfg_bundles (cfg_bundles),
    .re_ready (ready[1]), .beat_valid (valid[1]), .beat_pilot (pilot[1]), .beat_last (last[1]),
    .beat_first (first[1]), .beat_i (data_i[1]), .beat_q (data_q[1]), .framing_error (error[1]),
    .symbol_end (ends[1])
  );

  // The first cycle resets both; reset may come again at any time after.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!started) begin
      assume (reset);
    end else begin
      same_outputs: assert (ready[0] == ready[1] && valid[0] == valid[1] && pilot[0] == pilot[1]
                            && first[0] == first[1] && data_i[0] == data_i[1] && data_q[0] == data_q[1]
                            && error[0] == error[1] && ends[0] == ends[1]);
      same_last: assert (!valid[0] || last[0] == last[1]);
    end
  end

endmodule
