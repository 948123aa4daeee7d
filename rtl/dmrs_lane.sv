// DMRS detection for one subband: despreading, metric, energy, threshold and bundle sums.
module dmrs_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [4:0]  cfg_slot,
  input  logic [3:0]  cfg_symbol,
  input  logic [15:0] cfg_dmrs_id,
  input  logic [7:0]  cfg_first_rb,
  input  logic [7:0]  cfg_alpha,
  input  logic        beat_valid,
  input  logic        beat_pilot,
  input  logic        beat_last,
  input  logic [9:0]  beat_index,
  input  logic [9:0]  beat_i,
  input  logic [9:0]  beat_q,
  input  logic [2:0]  bundle_select,
  output logic        ready,
  output logic        outcome_valid,
  output logic        outcome,
  output logic [23:0] metric,
  output logic [23:0] energy,
  output logic        saturated,
  output logic [16:0] bundle_sum_i,
  output logic [16:0] bundle_sum_q
);

  // SEED
  // Mod 2^31 keeps only the low 14 bits of the product above bit 17, so a
  // 9 by 14 bit shift-and-add over nine cycles gives the seed.
  logic [8:0]  multiplier;            // 14 * SLOT + SYMBOL + 1, MSB first
  logic [13:0] product;
  logic [3:0]  steps_left;
  logic        seed_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      multiplier <= '0;
      product <= '0;
      steps_left <= '0;
      seed_ready <= 1'b0;
    end else if (start) begin
      multiplier <= {cfg_slot, 4'd0} - {3'd0, cfg_slot, 1'b0} + {5'd0, cfg_symbol} + 9'd1;
      product <= '0;
      steps_left <= 4'd9;
      seed_ready <= 1'b0;
    end else begin
      seed_ready <= (steps_left == 4'd1);
      if (steps_left != 4'd0) begin
        product <= {product[12:0], 1'b0} + (multiplier[8] ? {cfg_dmrs_id[12:0], 1'b1} : 14'd0);
        multiplier <= {multiplier[7:0], 1'b0};
        steps_left <= steps_left - 1'b1;
      end
    end
  end

  logic       gold_ready;
  logic       gold_advance;
  logic [1:0] gold_bits;

  gold_sequence #(
    .OUTPUT_BITS (2),
    .STRIDE      (16),
    .SKIP_WIDTH  (12)
  ) u_gold (
    .clk     (clk),
    .reset   (reset),
    .load    (seed_ready),
    .c_init  ({product, cfg_dmrs_id, 1'b0}),
    .skip    (12'd1600 + {2'b00, cfg_first_rb, 2'b00} + {3'b000, cfg_first_rb, 1'b0}),
    .advance (gold_advance),
    .ready   (gold_ready),
    .bits    (gold_bits)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= gold_ready && !start && !seed_ready && (steps_left == 4'd0);
    end
  end

  // DESPREADING
  logic               pilot;
  logic signed [11:0] wide_i;
  logic signed [11:0] wide_q;
  logic signed [11:0] signed_i;       // a * I
  logic signed [11:0] signed_q;       // b * Q
  logic signed [11:0] cross_i;        // b * I
  logic signed [11:0] cross_q;        // a * Q
  logic [2:0]         beat_bundle;

  assign pilot = beat_valid && beat_pilot;
  assign gold_advance = pilot;
  assign wide_i = 12'($signed(beat_i));
  assign wide_q = 12'($signed(beat_q));
  assign signed_i = gold_bits[0] ? -wide_i : wide_i;
  assign cross_q = gold_bits[0] ? -wide_q : wide_q;
  assign signed_q = gold_bits[1] ? -wide_q : wide_q;
  assign cross_i = gold_bits[1] ? -wide_i : wide_i;

  always_comb begin
    beat_bundle = 3'd0;
    for (int j = 1; j < 8; j++) begin
      if (beat_index >= 10'(72 * j)) begin
        beat_bundle = 3'(j);
      end
    end
  end

  // The metric term needs y(k-1) and y(k) turned by the symbol ratio
  // s(k-1) conj(s(k)) / 2, which is one of 1, -1, j and -j.
  logic        previous_a;            // c(2m) of the previous pilot
  logic        previous_b;
  logic        quarter;               // ratio is j or -j
  logic        negate;
  logic [10:0] turned_i;
  logic [10:0] turned_q;

  assign quarter = (previous_a ^ gold_bits[0]) != (previous_b ^ gold_bits[1]);
  assign negate = quarter ? (previous_b ^ gold_bits[0]) : (previous_a ^ gold_bits[0]);
  assign turned_i = quarter ? (negate ? wide_q[10:0] : -wide_q[10:0]) : (negate ? -wide_i[10:0] : wide_i[10:0]);
  assign turned_q = quarter ? (negate ? -wide_i[10:0] : wide_i[10:0]) : (negate ? -wide_q[10:0] : wide_q[10:0]);

  logic               despread_valid;
  logic               despread_last;
  logic signed [11:0] despread_i;
  logic signed [11:0] despread_q;
  logic [2:0]         despread_bundle;
  logic signed [9:0]  received_i;
  logic signed [9:0]  received_q;
  logic signed [10:0] rotated_i;
  logic signed [10:0] rotated_q;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      previous_a <= 1'b0;
      previous_b <= 1'b0;
    end else if (pilot) begin
      previous_a <= gold_bits[0];
      previous_b <= gold_bits[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      despread_valid <= 1'b0;
      despread_last <= 1'b0;
      despread_i <= '0;
      despread_q <= '0;
      despread_bundle <= '0;
      received_i <= '0;
      received_q <= '0;
      rotated_i <= '0;
      rotated_q <= '0;
    end else begin
      despread_valid <= pilot;
      despread_last <= beat_valid && beat_last;
      despread_i <= signed_i + signed_q;
      despread_q <= cross_q - cross_i;
      despread_bundle <= beat_bundle;
      received_i <= beat_i;
      received_q <= beat_q;
      rotated_i <= turned_i;
      rotated_q <= turned_q;
    end
  end

  // BUNDLE SUMS
  // Bundles arrive in order, so a running sum feeds the adder and is copied
  // into the bundle's entry at every pilot.
  logic [7:0][16:0]   sum_i;
  logic [7:0][16:0]   sum_q;
  logic signed [16:0] running_i;
  logic signed [16:0] running_q;
  logic [2:0]         running_bundle;
  logic signed [16:0] next_i;
  logic signed [16:0] next_q;

  assign next_i = ((despread_bundle == running_bundle) ? running_i : 17'sd0) + 17'(despread_i);
  assign next_q = ((despread_bundle == running_bundle) ? running_q : 17'sd0) + 17'(despread_q);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      running_i <= '0;
      running_q <= '0;
      running_bundle <= '0;
      sum_i <= '0;
      sum_q <= '0;
    end else if (despread_valid) begin
      running_i <= next_i;
      running_q <= next_q;
      running_bundle <= despread_bundle;
      for (int j = 0; j < 8; j++) begin
        if (despread_bundle == 3'(j)) begin
          sum_i[j] <= next_i;
          sum_q[j] <= next_q;
        end
      end
    end
  end

  assign bundle_sum_i = sum_i[bundle_select];
  assign bundle_sum_q = sum_q[bundle_select];

  // PILOT PRODUCTS
  // With p = conj(s) y the terms are exactly
  //   pI(k-1) pI(k) + pQ(k-1) pQ(k) = 2 (I(k-1) tI + Q(k-1) tQ), t the turned y(k),
  //   pI(k)^2 + pQ(k)^2 = 2 (I(k)^2 + Q(k)^2),
  // so the products are 10 by 11 bits instead of 12 by 12. Each is split on
  // its second operand into an unsigned lower five bits and a signed upper part.
  function automatic logic signed [16:0] times_low(input logic signed [9:0] a, input logic [4:0] b);
    return 17'(a * $signed({1'b0, b}));
  endfunction

  function automatic logic signed [16:0] times_high(input logic signed [9:0] a, input logic [5:0] b);
    return 17'(a * $signed(b));
  endfunction

  logic signed [9:0]  previous_i;
  logic signed [9:0]  previous_q;
  logic               product_valid;
  logic               product_last;
  logic signed [16:0] metric_i_low;
  logic signed [16:0] metric_i_high;
  logic signed [16:0] metric_q_low;
  logic signed [16:0] metric_q_high;
  logic signed [16:0] energy_i_low;
  logic signed [16:0] energy_i_high;
  logic signed [16:0] energy_q_low;
  logic signed [16:0] energy_q_high;

  // The previous pilot is zero at the first pilot, so its metric term is zero.
  always_ff @(posedge clk) begin
    if (reset || start) begin
      previous_i <= '0;
      previous_q <= '0;
    end else if (despread_valid) begin
      previous_i <= received_i;
      previous_q <= received_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
      metric_i_low <= '0;
      metric_i_high <= '0;
      metric_q_low <= '0;
      metric_q_high <= '0;
      energy_i_low <= '0;
      energy_i_high <= '0;
      energy_q_low <= '0;
      energy_q_high <= '0;
    end else begin
      product_valid <= despread_valid;
      product_last <= despread_last;
      metric_i_low <= times_low(previous_i, rotated_i[4:0]);
      metric_i_high <= times_high(previous_i, rotated_i[10:5]);
      metric_q_low <= times_low(previous_q, rotated_q[4:0]);
      metric_q_high <= times_high(previous_q, rotated_q[10:5]);
      energy_i_low <= times_low(received_i, received_i[4:0]);
      energy_i_high <= times_high(received_i, 6'($signed(received_i[9:5])));
      energy_q_low <= times_low(received_q, received_q[4:0]);
      energy_q_high <= times_high(received_q, 6'($signed(received_q[9:5])));
    end
  end

  // PILOT TERMS
  logic               term_valid;
  logic               term_last;
  logic signed [22:0] metric_term;
  logic [21:0]        energy_term;

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
      term_last <= 1'b0;
      metric_term <= '0;
      energy_term <= '0;
    end else begin
      term_valid <= product_valid;
      term_last <= product_last;
      metric_term <= (((23'(metric_i_high) + 23'(metric_q_high)) <<< 5) + 23'(metric_i_low) + 23'(metric_q_low)) <<< 1;
      energy_term <= 22'((((23'(energy_i_high) + 23'(energy_q_high)) <<< 5) + 23'(energy_i_low) + 23'(energy_q_low)) <<< 1);
    end
  end

  // ACCUMULATION
  // A pilot whose terms leave either range is dropped with every later one,
  // so the metric and the energy always cover the same pilots.
  logic signed [24:0] metric_next;
  logic [24:0]        energy_next;
  logic               overflow;
  logic               accumulate_last;

  assign metric_next = 25'($signed(metric)) + 25'(metric_term);
  assign energy_next = {1'b0, energy} + {3'b000, energy_term};
  assign overflow = (metric_next[24] != metric_next[23]) || energy_next[24];

  always_ff @(posedge clk) begin
    if (reset || start) begin
      metric <= '0;
      energy <= '0;
      saturated <= 1'b0;
      accumulate_last <= 1'b0;
    end else begin
      accumulate_last <= term_last;
      if (term_valid && !saturated) begin
        if (overflow) begin
          saturated <= 1'b1;
        end else begin
          metric <= metric_next[23:0];
          energy <= energy_next[23:0];
        end
      end
    end
  end

  // THRESHOLD
  logic [27:0] scaled_low;            // E * ALPHA[3:0]
  logic [27:0] scaled_high;           // E * ALPHA[7:4]
  logic [31:0] scaled_energy;
  logic        threshold_last;
  logic        scaled_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      scaled_low <= '0;
      scaled_high <= '0;
      scaled_energy <= '0;
      threshold_last <= 1'b0;
      scaled_last <= 1'b0;
    end else begin
      scaled_low <= energy * cfg_alpha[3:0];
      scaled_high <= energy * cfg_alpha[7:4];
      scaled_energy <= {4'd0, scaled_low} + {scaled_high, 4'd0};
      threshold_last <= accumulate_last;
      scaled_last <= threshold_last;
    end
  end

  // OUTCOME
  logic signed [32:0] metric_scaled;

  assign metric_scaled = {metric[23], metric, 8'd0};

  always_ff @(posedge clk) begin
    if (reset || start) begin
      outcome_valid <= 1'b0;
      outcome <= 1'b0;
    end else begin
      outcome_valid <= scaled_last;
      if (scaled_last) begin
        outcome <= metric_scaled > $signed({1'b0, scaled_energy});
      end
    end
  end

endmodule
