// One polar processing element on 6-bit sign-magnitude LLRs: min-sum f and saturating g.
module polar_pe (
  input  logic [5:0] a,              // sign in bit 5, magnitude in bits 4:0
  input  logic [5:0] b,
  input  logic       beta,
  output logic [5:0] f_out,
  output logic [5:0] g_out
);

  logic       a_larger;
  logic       sign_a;
  logic [5:0] total;
  logic [4:0] difference;

  // MIN-SUM F
  assign a_larger = a[4:0] > b[4:0];
  assign f_out = {a[5] ^ b[5], a_larger ? b[4:0] : a[4:0]};

  // G: SUM OR DIFFERENCE OF MAGNITUDES
  // A zero magnitude may carry either sign; only the leaf decision looks at the sign of a zero.
  assign sign_a = a[5] ^ beta;
  assign total = {1'b0, a[4:0]} + {1'b0, b[4:0]};
  assign difference = a_larger ? (a[4:0] - b[4:0]) : (b[4:0] - a[4:0]);

  always_comb begin
    if (sign_a == b[5]) begin
      g_out = {b[5], total[5] ? 5'd31 : total[4:0]};
    end else begin
      g_out = {a_larger ? sign_a : b[5], difference};
    end
  end

endmodule
