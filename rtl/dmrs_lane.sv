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

  // ARITHMETIC
  // Multiplies are radix-4 Booth rows summed by rows of carry-save adders, so a
  // product can be cut into stages anywhere before its final addition. Rows are
  // sign-extended to 34 bits and truncated where they are registered.
  typedef logic [33:0]     row_t;
  typedef row_t [15:0]     rows_t;
  typedef logic [4:0][2:0] digits_t;  // per digit: negative, one, two

  function automatic digits_t booth_digits(input logic [9:0] value);
    logic [10:0] window;
    digits_t     digits;
    window = {value, 1'b0};
    for (int j = 0; j < 5; j++) begin
      digits[j][2] = window[2*j+2] && !(window[2*j+1] && window[2*j]);
      digits[j][1] = window[2*j+1] ^ window[2*j];
      digits[j][0] = (window[2*j +: 3] == 3'b011) || (window[2*j +: 3] == 3'b100);
    end
    return digits;
  endfunction

  // The rows of digits times a signed multiplicand, with the +1 of each
  // negative row collected in one last row.
  function automatic rows_t booth_rows(input digits_t digits, input row_t multiplicand);
    rows_t result;
    row_t  chosen;
    result = '0;
    for (int j = 0; j < 5; j++) begin
      chosen = digits[j][1] ? multiplicand : (digits[j][0] ? multiplicand << 1 : '0);
      result[j] = (digits[j][2] ? ~chosen : chosen) << (2 * j);
      result[5][2*j] = digits[j][2];
    end
    return result;
  endfunction

  // One level of full adders over the first count rows, three rows at a time.
  function automatic rows_t carry_save(input rows_t rows, input int count);
    rows_t result;
    result = '0;
    for (int group = 0; group < count / 3; group++) begin
      result[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      result[2*group+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2])
                          | (rows[3*group+1] & rows[3*group+2])) << 1;
    end
    for (int rest = 0; rest < count % 3; rest++) begin
      result[2*(count/3)+rest] = rows[3*(count/3)+rest];
    end
    return result;
  endfunction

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

  // PILOT SIGNS
  // Pilots are at least four beats apart and the generator moves on at each
  // one, so the signs of the next pilot, and the turn between it and the
  // previous one, are registered well before that pilot arrives.
  logic       pilot;
  logic [1:0] pilot_bits;             // c(2m), c(2m+1) of the next pilot
  logic [1:0] previous_bits;
  logic       quarter;                // ratio is j or -j
  logic       negate;
  logic       turn_swap;
  logic       turn_negate_i;
  logic       turn_negate_q;

  assign pilot = beat_valid && beat_pilot;
  assign gold_advance = pilot;

  // The metric term needs y(k) turned by the symbol ratio s(k-1) conj(s(k)) / 2,
  // which is one of 1, -1, j and -j.
  assign quarter = (previous_bits[0] ^ pilot_bits[0]) != (previous_bits[1] ^ pilot_bits[1]);
  assign negate = quarter ? (previous_bits[1] ^ pilot_bits[0]) : (previous_bits[0] ^ pilot_bits[0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      pilot_bits <= '0;
      turn_swap <= 1'b0;
      turn_negate_i <= 1'b0;
      turn_negate_q <= 1'b0;
    end else begin
      pilot_bits <= gold_bits;
      turn_swap <= quarter;
      turn_negate_i <= quarter ? !negate : negate;
      turn_negate_q <= negate;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      previous_bits <= '0;
    end else if (pilot) begin
      previous_bits <= pilot_bits;
    end
  end

  // DESPREADING
  // p = conj(s) y with s = a + jb and a = 1 - 2c(2m): pI = aI + bQ, pQ = aQ - bI.
  // A negation is an inversion here and a carry-in, one of which is left to
  // the bundle sum.
  logic               sign_a;
  logic               sign_b;
  logic signed [11:0] wide_i;
  logic signed [11:0] wide_q;
  logic signed [10:0] source_i;
  logic signed [10:0] source_q;

  assign sign_a = pilot_bits[0];
  assign sign_b = pilot_bits[1];
  assign wide_i = 12'($signed(beat_i));
  assign wide_q = 12'($signed(beat_q));
  assign source_i = turn_swap ? 11'($signed(beat_q)) : 11'($signed(beat_i));
  assign source_q = turn_swap ? 11'($signed(beat_i)) : 11'($signed(beat_q));

  logic               despread_valid;
  logic               despread_last;
  logic signed [11:0] despread_i;     // pI - cb
  logic signed [11:0] despread_q;     // pQ - (1 - cb)
  logic               despread_carry_i;
  logic               despread_carry_q;
  logic signed [9:0]  received_i;
  logic signed [9:0]  received_q;
  logic signed [10:0] rotated_i;      // turned y(k)
  logic signed [10:0] rotated_q;
  digits_t            energy_select_i; // Booth digits of y(k), for its square
  digits_t            energy_select_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      despread_valid <= 1'b0;
      despread_last <= 1'b0;
      despread_i <= '0;
      despread_q <= '0;
      despread_carry_i <= 1'b0;
      despread_carry_q <= 1'b0;
      received_i <= '0;
      received_q <= '0;
      rotated_i <= '0;
      rotated_q <= '0;
      energy_select_i <= '0;
      energy_select_q <= '0;
    end else begin
      despread_valid <= pilot;
      despread_last <= beat_valid && beat_last;
      despread_i <= (wide_i ^ {12{sign_a}}) + (wide_q ^ {12{sign_b}}) + 12'(sign_a);
      despread_q <= (wide_q ^ {12{sign_a}}) + (wide_i ^ {12{!sign_b}}) + 12'(sign_a);
      despread_carry_i <= sign_b;
      despread_carry_q <= !sign_b;
      received_i <= beat_i;
      received_q <= beat_q;
      rotated_i <= (source_i ^ {11{turn_negate_i}}) + 11'(turn_negate_i);
      rotated_q <= (source_q ^ {11{turn_negate_q}}) + 11'(turn_negate_q);
      energy_select_i <= booth_digits(beat_i);
      energy_select_q <= booth_digits(beat_q);
    end
  end

  // BUNDLE SUMS
  // A bundle has 18 pilots and bundles arrive in order, so a pilot count
  // gives the bundle. The running sum is copied into the bundle's entry at
  // every pilot.
  logic [7:0][15:0]   sum_i;
  logic [7:0][15:0]   sum_q;
  logic signed [15:0] running_i;
  logic signed [15:0] running_q;
  logic [4:0]         bundle_pilots;  // pilots already summed in this bundle
  logic [2:0]         bundle;
  logic signed [15:0] next_i;
  logic signed [15:0] next_q;

  assign next_i = ((bundle_pilots == 5'd0) ? 16'sd0 : running_i) + 16'(despread_i) + 16'(despread_carry_i);
  assign next_q = ((bundle_pilots == 5'd0) ? 16'sd0 : running_q) + 16'(despread_q) + 16'(despread_carry_q);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      running_i <= '0;
      running_q <= '0;
      bundle_pilots <= '0;
      bundle <= '0;
      sum_i <= '0;
      sum_q <= '0;
    end else if (despread_valid) begin
      running_i <= next_i;
      running_q <= next_q;
      bundle_pilots <= (bundle_pilots == 5'd17) ? 5'd0 : bundle_pilots + 1'b1;
      bundle <= (bundle_pilots == 5'd17) ? bundle + 1'b1 : bundle;
      sum_i[bundle] <= next_i;
      sum_q[bundle] <= next_q;
    end
  end

  // |H| is at most 18 * 1024, so 16 bits hold it.
  assign bundle_sum_i = 17'($signed(sum_i[bundle_select]));
  assign bundle_sum_q = 17'($signed(sum_q[bundle_select]));

  // PILOT PRODUCTS
  // With p = conj(s) y the terms are exactly
  //   pI(k-1) pI(k) + pQ(k-1) pQ(k) = 2 (I(k-1) tI + Q(k-1) tQ), t the turned y(k),
  //   pI(k)^2 + pQ(k)^2 = 2 (I(k)^2 + Q(k)^2),
  // and the accumulators hold half of M and E. The previous pilot's Booth
  // digits are its own energy digits, kept from its despreading stage. Two
  // levels of the tree are done here and the third in the sum stage.
  digits_t previous_select_i;
  digits_t previous_select_q;
  rows_t   metric_tree;
  rows_t   energy_tree;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      previous_select_i <= '0;
      previous_select_q <= '0;
    end else if (despread_valid) begin
      previous_select_i <= energy_select_i;
      previous_select_q <= energy_select_q;
    end
  end

  always_comb begin
    rows_t rows_i;
    rows_t rows_q;
    rows_t rows;
    rows_i = booth_rows(previous_select_i, row_t'(rotated_i));
    rows_q = booth_rows(previous_select_q, row_t'(rotated_q));
    rows = '0;
    for (int r = 0; r < 6; r++) begin
      rows[r] = rows_i[r];
      rows[6+r] = rows_q[r];
    end
    metric_tree = carry_save(carry_save(rows, 12), 8);

    rows_i = booth_rows(energy_select_i, row_t'(received_i));
    rows_q = booth_rows(energy_select_q, row_t'(received_q));
    for (int r = 0; r < 6; r++) begin
      rows[r] = rows_i[r];
      rows[6+r] = rows_q[r];
    end
    energy_tree = carry_save(carry_save(rows, 12), 8);
  end

  logic              product_valid;
  logic              product_last;
  logic [5:0][23:0]  metric_rows;
  logic [5:0][23:0]  energy_rows;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
      metric_rows <= '0;
      energy_rows <= '0;
    end else begin
      product_valid <= despread_valid;
      product_last <= despread_last;
      for (int r = 0; r < 6; r++) begin
        metric_rows[r] <= metric_tree[r][23:0];
        energy_rows[r] <= energy_tree[r][23:0];
      end
    end
  end

  // PILOT TERMS AND ACCUMULATION
  // The accumulators are read three cycles before they are written, which
  // pilots four beats apart allow. A pilot whose terms leave either range is
  // dropped with every later one, so the metric and the energy always cover
  // the same pilots.
  logic signed [22:0] metric_half;    // M / 2
  logic [22:0]        energy_half;    // E / 2
  rows_t              metric_sum;
  rows_t              energy_sum;

  always_comb begin
    rows_t rows;
    rows = '0;
    for (int r = 0; r < 6; r++) begin
      rows[r] = row_t'($signed(metric_rows[r]));
    end
    rows[6] = row_t'(metric_half);
    metric_sum = carry_save(carry_save(carry_save(carry_save(rows, 7), 5), 4), 3);
    for (int r = 0; r < 6; r++) begin
      rows[r] = row_t'(energy_rows[r]);
    end
    rows[6] = row_t'(energy_half);
    energy_sum = carry_save(carry_save(carry_save(carry_save(rows, 7), 5), 4), 3);
  end

  logic             sum_valid;
  logic             sum_last;
  logic [1:0][23:0] metric_pair;
  logic [1:0][23:0] energy_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      metric_pair <= '0;
      energy_pair <= '0;
    end else begin
      sum_valid <= product_valid;
      sum_last <= product_last;
      for (int r = 0; r < 2; r++) begin
        metric_pair[r] <= metric_sum[r][23:0];
        energy_pair[r] <= energy_sum[r][23:0];
      end
    end
  end

  // The 24-bit additions are split at bit 12. The upper half is added both
  // without and with a carry in, and the accumulation stage selects one by
  // the carry out of the lower half.
  logic        candidate_valid;
  logic        candidate_last;
  logic [12:0] metric_low;            // bits 11:0 and the carry out
  logic [12:0] energy_low;
  logic [11:0] metric_high;           // bits 23:12 without the carry in
  logic [11:0] energy_high;
  logic [11:0] metric_high_carry;     // bits 23:12 with it
  logic [11:0] energy_high_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_last <= 1'b0;
      metric_low <= '0;
      energy_low <= '0;
      metric_high <= '0;
      energy_high <= '0;
      metric_high_carry <= '0;
      energy_high_carry <= '0;
    end else begin
      candidate_valid <= sum_valid;
      candidate_last <= sum_last;
      metric_low <= {1'b0, metric_pair[0][11:0]} + {1'b0, metric_pair[1][11:0]};
      energy_low <= {1'b0, energy_pair[0][11:0]} + {1'b0, energy_pair[1][11:0]};
      metric_high <= metric_pair[0][23:12] + metric_pair[1][23:12];
      energy_high <= energy_pair[0][23:12] + energy_pair[1][23:12];
      metric_high_carry <= metric_pair[0][23:12] + metric_pair[1][23:12] + 12'd1;
      energy_high_carry <= energy_pair[0][23:12] + energy_pair[1][23:12] + 12'd1;
    end
  end

  logic [23:0] metric_candidate;
  logic [23:0] energy_candidate;
  logic        overflow;
  logic        accumulate_last;

  assign metric_candidate = {metric_low[12] ? metric_high_carry : metric_high, metric_low[11:0]};
  assign energy_candidate = {energy_low[12] ? energy_high_carry : energy_high, energy_low[11:0]};
  assign overflow = (metric_candidate[23] != metric_candidate[22]) || energy_candidate[23];

  always_ff @(posedge clk) begin
    if (reset || start) begin
      metric_half <= '0;
      energy_half <= '0;
      saturated <= 1'b0;
      accumulate_last <= 1'b0;
    end else begin
      accumulate_last <= candidate_last;
      if (candidate_valid && !saturated) begin
        if (overflow) begin
          saturated <= 1'b1;
        end else begin
          metric_half <= metric_candidate[22:0];
          energy_half <= energy_candidate[22:0];
        end
      end
    end
  end

  assign metric = {metric_half, 1'b0};
  assign energy = {energy_half, 1'b0};

  // THRESHOLD
  // 256 M > ALPHA E is 256 (M / 2) > ALPHA (E / 2). ALPHA is steady through a
  // symbol, so its Booth digits are registered here to keep the configuration
  // wires out of the product.
  digits_t alpha_select;
  rows_t   scaled_tree;

  always_ff @(posedge clk) begin
    if (reset) begin
      alpha_select <= '0;
    end else begin
      alpha_select <= booth_digits({2'b00, cfg_alpha});
    end
  end

  assign scaled_tree = carry_save(carry_save(carry_save(booth_rows(alpha_select, row_t'(energy_half)), 6), 4), 3);

  logic        threshold_last;
  logic        scaled_last;
  logic [32:0] scaled_sum;            // ALPHA E / 2 in carry-save form, mod 2^33
  logic [32:0] scaled_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      threshold_last <= 1'b0;
      scaled_last <= 1'b0;
      scaled_sum <= '0;
      scaled_carry <= '0;
    end else begin
      threshold_last <= accumulate_last;
      scaled_last <= threshold_last;
      scaled_sum <= scaled_tree[0][32:0];
      scaled_carry <= scaled_tree[1][32:0];
    end
  end

  // DIFFERENCE
  // 256 M/2 > ALPHA E/2 is the sign of 256 M/2 + ~S + ~C + 1 in 33 bits, S and
  // C the carry-save halves of ALPHA E/2. The difference fits in 33 bits
  // although S + C may wrap there. A row of full adders leaves two rows, with
  // the +1 in the free low bit of the carry row, and the carry into bit 32
  // then ripples over three stages: to bit 14 here, to bit 26 in the compare
  // stage and to bit 32 at the output, where the wire to the mask register
  // leaves the fewest bits.
  logic [32:0] difference_left;
  logic [32:0] difference_right;
  logic [32:0] reduced_sum;
  logic [32:0] reduced_carry;
  logic [31:0] bit_generate;
  logic [31:0] bit_propagate;
  logic        carry_middle;          // into bit 14

  assign difference_left = {metric_half[22], metric_half[22], metric_half, 8'd0};
  assign difference_right = ~scaled_sum;
  assign reduced_sum = difference_left ^ difference_right ^ ~scaled_carry;
  assign reduced_carry = {(difference_left[31:0] & difference_right[31:0]) | (difference_left[31:0] & ~scaled_carry[31:0])
                          | (difference_right[31:0] & ~scaled_carry[31:0]), 1'b1};
  assign bit_generate = reduced_sum[31:0] & reduced_carry[31:0];
  assign bit_propagate = reduced_sum[31:0] ^ reduced_carry[31:0];

  always_comb begin
    carry_middle = 1'b0;
    for (int b = 0; b < 14; b++) begin
      carry_middle = bit_generate[b] || (bit_propagate[b] && carry_middle);
    end
  end

  logic [17:0] difference_generate;   // bits 31:14
  logic [17:0] difference_propagate;
  logic        difference_carry;      // into bit 14
  logic        difference_top;

  always_ff @(posedge clk) begin
    if (reset) begin
      difference_generate <= '0;
      difference_propagate <= '0;
      difference_carry <= 1'b0;
      difference_top <= 1'b0;
    end else begin
      difference_generate <= bit_generate[31:14];
      difference_propagate <= bit_propagate[31:14];
      difference_carry <= carry_middle;
      difference_top <= reduced_sum[32] ^ reduced_carry[32];
    end
  end

  // OUTCOME
  logic [5:0]  compare_generate;      // bits 31:26
  logic [5:0]  compare_propagate;
  logic        compare_carry;         // into bit 26
  logic        compare_top;
  logic        carry_upper;
  logic        carry_top;

  always_comb begin
    carry_upper = difference_carry;
    for (int b = 0; b < 12; b++) begin
      carry_upper = difference_generate[b] || (difference_propagate[b] && carry_upper);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_generate <= '0;
      compare_propagate <= '0;
      compare_carry <= 1'b0;
      compare_top <= 1'b0;
    end else begin
      compare_generate <= difference_generate[17:12];
      compare_propagate <= difference_propagate[17:12];
      compare_carry <= carry_upper;
      compare_top <= difference_top;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      outcome_valid <= 1'b0;
    end else begin
      outcome_valid <= scaled_last;
    end
  end

  always_comb begin
    carry_top = compare_carry;
    for (int b = 0; b < 6; b++) begin
      carry_top = compare_generate[b] || (compare_propagate[b] && carry_top);
    end
  end

  assign outcome = !(compare_top ^ carry_top);

endmodule
