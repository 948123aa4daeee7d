// NR Gold sequence generator with a fast skip and a few bits per request.
module gold_sequence #(
  parameter int OUTPUT_BITS = 2,          // bits per request, at most 28
  parameter int STRIDE = 16,              // skip steps per cycle, at most 28
  parameter int SKIP_WIDTH = 12
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   load,
  input  logic [30:0]            c_init,
  input  logic [SKIP_WIDTH-1:0]  skip,    // steps to run after load, warm-up included
  input  logic                   advance,
  output logic                   ready,
  output logic [OUTPUT_BITS-1:0] bits     // c(n) in bit 0
);

  logic [30:0]           x1;              // x1(n) in bit 0
  logic [30:0]           x2;
  logic [SKIP_WIDTH-1:0] remaining;

  // Up to 28 steps every new bit depends on the current state alone, so each
  // step count below is a single layer of XOR gates.
  function automatic logic [61:0] run_steps(input logic [61:0] state, input int steps);
    logic [30:0] first;
    logic [30:0] second;
    first = state[30:0];
    second = state[61:31];
    for (int step = 0; step < steps; step++) begin
      first = {first[3] ^ first[0], first[30:1]};
      second = {second[3] ^ second[2] ^ second[1] ^ second[0], second[30:1]};
    end
    return {second, first};
  endfunction

  logic [61:0] after_stride;
  logic [61:0] after_one;
  logic [61:0] after_request;

  assign after_stride = run_steps({x2, x1}, STRIDE);
  assign after_one = run_steps({x2, x1}, 1);
  assign after_request = run_steps({x2, x1}, OUTPUT_BITS);

  // SKIP, THEN REQUESTS
  always_ff @(posedge clk) begin
    if (reset) begin
      x1 <= '0;
      x2 <= '0;
      remaining <= '0;
      ready <= 1'b0;
    end else if (load) begin
      x1 <= 31'd1;
      x2 <= c_init;
      remaining <= skip;
      ready <= 1'b0;
    end else if (remaining >= SKIP_WIDTH'(STRIDE)) begin
      {x2, x1} <= after_stride;
      remaining <= remaining - SKIP_WIDTH'(STRIDE);
    end else if (remaining != '0) begin
      {x2, x1} <= after_one;
      remaining <= remaining - 1'b1;
    end else begin
      ready <= 1'b1;
      if (advance) begin
        {x2, x1} <= after_request;
      end
    end
  end

  assign bits = x1[OUTPUT_BITS-1:0] ^ x2[OUTPUT_BITS-1:0];

endmodule
