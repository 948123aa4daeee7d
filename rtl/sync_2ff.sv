// Two-flop synchroniser for one level signal from another clock domain.
module sync_2ff (
  input  logic clk,
  input  logic reset,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;  // metastable stage

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1   <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      stage1   <= async_in;
      sync_out <= stage1;
    end
  end

endmodule
