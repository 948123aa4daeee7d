// Polar code sizes of one DCI candidate: K, E, N and the rate-matching mode.
module polar_code_params (
  input  logic [7:0] dci_size,      // A, 1 to 128
  input  logic [1:0] al_code,       // aggregation level 1, 2, 4, 8
  output logic [7:0] k,             // A + 24
  output logic [9:0] e,             // 108 * AL
  output logic [3:0] n_log,         // 5 to 9
  output logic       repetition,    // E >= N
  output logic       puncturing,    // E < N and 16K <= 7E
  output logic       shortening,    // E < N and 16K > 7E
  output logic       fits           // A of 1 to 128 and K <= E
);

  logic [3:0]  e_log;               // ceil(log2 E)
  logic [3:0]  k_log;               // ceil(log2 K)
  logic [3:0]  n1;
  logic [3:0]  n2;
  logic [3:0]  n_min;
  logic [10:0] n;
  logic [12:0] k_times_16;
  logic [12:0] e_times_7;

  assign k = dci_size + 8'd24;

  always_comb begin
    case (al_code)
      2'd0:    e = 10'd108;
      2'd1:    e = 10'd216;
      2'd2:    e = 10'd432;
      default: e = 10'd864;
    endcase
  end

  // For E = 108 * AL the test 8E <= 9 * 2^(ceil(log2 E) - 1) never holds, so n1 = ceil(log2 E).
  assign e_log = 4'd7 + {2'b00, al_code};
  assign n1 = e_log;

  always_comb begin
    if (k > 8'd128) begin
      k_log = 4'd8;
    end else if (k > 8'd64) begin
      k_log = 4'd7;
    end else if (k > 8'd32) begin
      k_log = 4'd6;
    end else begin
      k_log = 4'd5;
    end
  end

  assign n2 = k_log + 4'd3;

  always_comb begin
    n_min = 4'd9;
    if (n1 < n_min) begin
      n_min = n1;
    end
    if (n2 < n_min) begin
      n_min = n2;
    end
  end

  assign n_log = (n_min < 4'd5) ? 4'd5 : n_min;
  assign n = 11'd1 << n_log;

  assign k_times_16 = {1'b0, k, 4'b0000};
  assign e_times_7 = {3'b000, e} * 13'd7;

  assign repetition = ({1'b0, e} >= n);
  assign puncturing = !repetition && (k_times_16 <= e_times_7);
  assign shortening = !repetition && !puncturing;
  assign fits = dci_size != 8'd0 && dci_size <= 8'd128 && {2'b00, k} <= e;

endmodule
