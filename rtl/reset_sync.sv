// Core reset: asynchronous assertion into a two-flop synchroniser, then two plain stages.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1_qn;  // low while in reset
  logic stage2_qn;  // low while in reset
  logic delay1;
  logic delay2;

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
    delay2 <= delay1;
  end

  // Scan test drives the reset from the port.
  assign reset = test_mode ? ~rst_n : delay2;

endmodule
