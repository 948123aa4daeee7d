// Core reset: asynchronous assertion into a two-flop synchroniser, then two plain stages.
// The last stage is built COPIES times, one copy for each group of units and one for each
// clock-gate enable, so that no single register drives the whole core. Every copy is the
// same register of the same input and asserts and releases on the same edge.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] reset
);

  logic stage1_qn;  // low while in reset
  logic stage2_qn;  // low while in reset
  logic delay1;

  // Set drives Q high and QN low, so QN follows the released reset.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (~stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage2_qn)
  );

  // Two further stages without reset put the assertion on a timed edge too.
  always_ff @(posedge clk) begin
    delay1 <= ~stage2_qn;
  end

  // Scan test drives the reset from the port, through a multiplexer at each copy.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *) logic delay2;
    always_ff @(posedge clk) begin
      delay2 <= delay1;
    end
    assign reset[c] = test_mode ? ~rst_n : delay2;
  end

endmodule
