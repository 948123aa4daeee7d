// RE stream port registers, scaling to 10 bits and beat tags.
module re_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         re_valid,
  input  logic         re_first,
  input  logic         re_last,
  input  logic [127:0] re_data,
  input  logic         admit,
  input  logic [2:0]   cfg_re_shift,
  input  logic [3:0]   cfg_bundles,
  output logic         re_ready,
  output logic         beat_valid,
  output logic         beat_pilot,
  output logic         beat_last,
  output logic         beat_first,
  output logic [39:0]  beat_i,
  output logic [39:0]  beat_q,
  output logic         framing_error,
  output logic         symbol_end
);

  // SYMBOL COUNTING
  logic       admit_before;
  logic       ended;
  logic       take;
  logic       ending;
  logic [9:0] count;                  // beats taken in this symbol
  logic [3:0] subcarrier;             // count mod 12
  logic [9:0] final_index;            // 72 * BUNDLES - 1
  logic       count_is_final;

  assign take = re_valid && re_ready;
  assign ending = take && (re_last || count_is_final);

  always_ff @(posedge clk) begin
    if (reset) begin
      final_index <= '0;
    end else begin
      final_index <= {cfg_bundles, 6'd0} + {3'd0, cfg_bundles, 3'd0} - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_before <= 1'b0;
      ended <= 1'b0;
      re_ready <= 1'b0;
      count <= '0;
      subcarrier <= '0;
      count_is_final <= 1'b0;
    end else begin
      admit_before <= admit;
      re_ready <= admit && !ended && !ending;
      if (!admit) begin
        ended <= 1'b0;
        count <= '0;
        subcarrier <= '0;
        count_is_final <= 1'b0;
      end else if (take) begin
        ended <= ending;
        count <= count + 1'b1;
        subcarrier <= (subcarrier == 4'd11) ? 4'd0 : subcarrier + 1'b1;
        count_is_final <= (count + 1'b1 == final_index);
      end else begin
        count_is_final <= (count == final_index);
      end
    end
  end

  // PORT REGISTERS
  logic         port_valid;
  logic         port_first;
  logic         port_last;
  logic         port_final;
  logic         port_pilot;
  logic [9:0]   port_index;
  logic [127:0] port_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_last <= 1'b0;
      port_final <= 1'b0;
      port_pilot <= 1'b0;
      port_index <= '0;
      port_data <= '0;
    end else begin
      port_valid <= take;
      if (take) begin
        port_first <= re_first;
        port_last <= re_last;
        port_final <= count_is_final;
        port_pilot <= (subcarrier == 4'd1) || (subcarrier == 4'd5) || (subcarrier == 4'd9);
        port_index <= count;
        port_data <= re_data;
      end
    end
  end

  // SCALING
  // rhu(x, s) is the arithmetic shift plus the last bit shifted out. The
  // saturation is decided on the shifted value, so the rounding carry runs
  // over the ten bits that are kept.
  function automatic logic [9:0] scale(input logic [15:0] value, input logic [2:0] shift);
    logic signed [15:0] shifted;
    logic               round;
    logic               over;
    logic               under;
    shifted = $signed(value) >>> shift;
    round = (shift != 3'd0) && value[4'(shift) - 4'd1];
    over = !shifted[15] && ((shifted[14:9] != 6'd0) || (round && (&shifted[8:0])));
    under = shifted[15] && (shifted[14:9] != 6'h3F);
    if (over) begin
      return 10'd511;
    end
    if (under) begin
      return 10'h200;
    end
    return shifted[9:0] + 10'(round);
  endfunction

  logic [39:0] scaled_i;
  logic [39:0] scaled_q;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      scaled_i[10*s +: 10] = scale(port_data[32*s +: 16], cfg_re_shift);
      scaled_q[10*s +: 10] = scale(port_data[32*s+16 +: 16], cfg_re_shift);
    end
  end

  // BEAT OUTPUT
  logic beat_ends;
  logic mismatch;

  assign beat_ends = port_last || port_final;
  assign mismatch = (port_first != (port_index == 10'd0)) || (port_last != port_final);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_pilot <= 1'b0;
      beat_last <= 1'b0;
      beat_first <= 1'b0;
      beat_i <= '0;
      beat_q <= '0;
      symbol_end <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      beat_valid <= port_valid;
      symbol_end <= port_valid && beat_ends;
      beat_pilot <= port_pilot;
      beat_last <= beat_ends;
      beat_first <= (port_index == 10'd0);
      beat_i <= scaled_i;
      beat_q <= scaled_q;
      if (admit && !admit_before) begin
        framing_error <= 1'b0;
      end else if (port_valid && mismatch) begin
        framing_error <= 1'b1;
      end
    end
  end

endmodule
