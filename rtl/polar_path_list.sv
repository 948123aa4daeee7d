// State of the eight list paths and the survivor step at each leaf of a pair.
module polar_path_list #(
  parameter int PENALTY_BITS = 8
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      initialise,
  input  logic [7:0]                information_size, // K
  input  logic [23:0]               syndrome_start,
  input  logic [23:0]               column,           // CRC column of the leaf in stage D

  // leaf pair from the node engine
  input  logic                      pair_valid,
  input  logic                      first_frozen,
  input  logic                      second_frozen,
  input  logic [47:0]               pair_llr0,
  input  logic [47:0]               pair_llr1_zero,
  input  logic [47:0]               pair_llr1_one,
  input  logic                      penalty_valid,
  input  logic [8*PENALTY_BITS-1:0] penalty,
  input  logic                      pointer_set,
  input  logic [3:0]                pointer_level,

  output logic [191:0]              pointers,
  output logic [7:0]                left_leaf,
  output logic [7:0]                last_leaf,
  output logic [95:0]               metrics,
  output logic [7:0]                crc_clear,
  output logic [3:0]                active,
  output logic [4:0]                words_written,
  output logic                      busy,
  output logic                      column_taken,

  // decision words to the register file
  output logic                      decision_write,
  output logic [4:0]                decision_address,
  output logic [63:0]               decision_data
);

  function automatic logic [4:0] negative_part(input logic [5:0] llr);
    negative_part = llr[5] ? llr[4:0] : 5'd0;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    METRIC,
    COMPARE,
    RANK,
    COPY
  } stage_t;

  stage_t     stage;
  logic       second_leaf;
  logic       frozen0;
  logic       frozen1;

  // PATH STATE
  logic [11:0] metric [8];
  logic [23:0] syndrome [8];
  logic [4:0]  decisions [8];
  logic [2:0]  origin [8];
  logic [5:0]  second_llr [8];
  logic        first_decision [8];
  logic [23:0] pointer_row [8];
  logic [7:0]  information_index;
  logic [2:0]  chunk_position;
  logic        write_pending;

  // LEAF BEING DECIDED
  logic [5:0] leaf_llr [8];
  logic       leaf_frozen;
  logic       metric_stage;

  // The first leaf's metric stage is the cycle in which the pair's LLRs arrive.
  logic on_second;

  assign on_second = stage != IDLE && second_leaf;
  assign leaf_frozen = (stage == IDLE) ? first_frozen : (second_leaf ? frozen1 : frozen0);
  assign metric_stage = stage == METRIC || (stage == IDLE && pair_valid);

  for (genvar l = 0; l < 8; l++) begin : g_leaf_llr
    assign leaf_llr[l] = on_second ? second_llr[l] : pair_llr0[6*l +: 6];
  end

  // A: CANDIDATE METRICS
  logic [95:0] path_base;          // metric with the hard decision
  logic [95:0] path_flipped;       // metric with the other decision
  logic [7:0]  path_hard;
  logic [7:0]  path_usable;
  logic [11:0] updated_metric [8];

  for (genvar l = 0; l < 8; l++) begin : g_metric
    logic [13:0] pending;
    logic [13:0] base;
    logic [13:0] flipped;

    // Both sums come straight from the metric so that no adder follows another.
    assign pending = {2'b00, metric[l]} + (penalty_valid ? 14'(penalty[PENALTY_BITS*l +: PENALTY_BITS]) : 14'd0);
    assign base = pending + ((metric_stage && leaf_frozen) ? 14'(negative_part(leaf_llr[l])) : 14'd0);
    assign flipped = pending + 14'(leaf_llr[l][4:0]);
    assign updated_metric[l] = (base > 14'd4095) ? 12'd4095 : base[11:0];

    always_ff @(posedge clk) begin
      if (reset) begin
        path_base[12*l +: 12] <= '0;
        path_flipped[12*l +: 12] <= '0;
        path_hard[l] <= 1'b0;
        path_usable[l] <= 1'b0;
      end else if (metric_stage && !leaf_frozen) begin
        path_base[12*l +: 12] <= updated_metric[l];
        path_flipped[12*l +: 12] <= (flipped > 14'd4095) ? 12'd4095 : flipped[11:0];
        // A zero LLR decides u = 0 whatever its sign bit.
        path_hard[l] <= leaf_llr[l][5] && leaf_llr[l][4:0] != 5'd0;
        path_usable[l] <= 4'(l) < active;
      end
    end
  end

  // B, C: RANKING
  logic [31:0] selection;

  polar_survivor_sort u_sort (
    .clk       (clk),
    .reset     (reset),
    .compare   (stage == COMPARE),
    .rank      (stage == RANK),
    .base      (path_base),
    .flipped   (path_flipped),
    .hard      (path_hard),
    .usable    (path_usable),
    .selection (selection)
  );

  // D: COPY FROM PARENTS
  logic       copy_stage;
  logic [3:0] next_active;

  assign copy_stage = stage == COPY;
  assign next_active = (active == 4'd8) ? 4'd8 : {active[2:0], 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int l = 0; l < 8; l++) begin
        metric[l] <= '0;
        syndrome[l] <= '0;
        decisions[l] <= '0;
        origin[l] <= '0;
        second_llr[l] <= '0;
        first_decision[l] <= 1'b0;
        pointer_row[l] <= '0;
      end
      left_leaf <= '0;
      last_leaf <= '0;
      active <= 4'd1;
    end else if (initialise) begin
      for (int l = 0; l < 8; l++) begin
        metric[l] <= '0;
        syndrome[l] <= syndrome_start;
        decisions[l] <= '0;
        origin[l] <= 3'(l);
        second_llr[l] <= '0;
        first_decision[l] <= 1'b0;
        pointer_row[l] <= '0;
      end
      left_leaf <= '0;
      last_leaf <= '0;
      active <= 4'd1;
    end else if (copy_stage) begin
      for (int r = 0; r < 8; r++) begin
        logic [3:0] chosen;
        logic [2:0] parent;
        logic       decision;
        chosen = selection[4*r +: 4];
        parent = chosen[3:1];
        decision = chosen[0];
        if (4'(r) < next_active) begin
          metric[r] <= (decision == path_hard[parent]) ? path_base[12*parent +: 12] : path_flipped[12*parent +: 12];
          syndrome[r] <= syndrome[parent] ^ (decision ? column : 24'd0);
          decisions[r] <= decisions[parent];
          decisions[r][chunk_position] <= decision;
          origin[r] <= origin[parent];
          pointer_row[r] <= pointer_row[parent];
          if (second_leaf) begin
            left_leaf[r] <= first_decision[parent];
            last_leaf[r] <= decision;
          end else begin
            second_llr[r] <= decision ? pair_llr1_one[6*parent +: 6] : pair_llr1_zero[6*parent +: 6];
            first_decision[r] <= decision;
          end
        end
      end
      active <= next_active;
    end else begin
      for (int l = 0; l < 8; l++) begin
        metric[l] <= updated_metric[l];
        if (metric_stage && leaf_frozen && !on_second) begin
          second_llr[l] <= pair_llr1_zero[6*l +: 6];
          first_decision[l] <= 1'b0;
        end
        if (metric_stage && leaf_frozen && on_second) begin
          left_leaf[l] <= first_decision[l];
          last_leaf[l] <= 1'b0;
        end
        for (int m = 1; m <= 8; m++) begin
          if (pointer_set && int'(pointer_level) == m) begin
            pointer_row[l][3*(m-1) +: 3] <= 3'(l);
          end
        end
        if (write_pending) begin
          origin[l] <= 3'(l);
        end
      end
    end
  end

  // LEAF SEQUENCE
  always_ff @(posedge clk) begin
    if (reset || initialise) begin
      stage <= IDLE;
      second_leaf <= 1'b0;
      frozen0 <= 1'b0;
      frozen1 <= 1'b0;
    end else begin
      case (stage)
        IDLE: begin
          if (pair_valid) begin
            stage <= first_frozen ? METRIC : COMPARE;
            second_leaf <= first_frozen;
            frozen0 <= first_frozen;
            frozen1 <= second_frozen;
          end
        end
        METRIC: begin
          if (!leaf_frozen) begin
            stage <= COMPARE;
          end else if (!second_leaf) begin
            second_leaf <= 1'b1;
          end else begin
            stage <= IDLE;
          end
        end
        COMPARE: stage <= RANK;
        RANK: stage <= COPY;
        default: begin
          stage <= second_leaf ? IDLE : METRIC;
          second_leaf <= 1'b1;
        end
      endcase
    end
  end

  // Stage D is told to the walker by a flop of its own, so that the copy decode takes no more loads.
  always_ff @(posedge clk) begin
    if (reset || initialise) begin
      column_taken <= 1'b0;
    end else begin
      column_taken <= stage == RANK;
    end
  end

  // DECISION WORDS
  always_ff @(posedge clk) begin
    if (reset || initialise) begin
      information_index <= '0;
      chunk_position <= '0;
      write_pending <= 1'b0;
      words_written <= '0;
    end else if (copy_stage) begin
      information_index <= information_index + 8'd1;
      if (chunk_position == 3'd4 || information_index == information_size - 8'd1) begin
        chunk_position <= '0;
        write_pending <= 1'b1;
      end else begin
        chunk_position <= chunk_position + 3'd1;
      end
    end else if (write_pending) begin
      write_pending <= 1'b0;
      words_written <= words_written + 5'd1;
    end
  end

  assign decision_write = write_pending;
  assign decision_address = words_written;

  for (genvar l = 0; l < 8; l++) begin : g_outputs
    assign decision_data[8*l +: 8] = {origin[l], decisions[l]};
    assign pointers[24*l +: 24] = pointer_row[l];
    assign metrics[12*l +: 12] = metric[l];
    assign crc_clear[l] = syndrome[l] == 24'd0;
  end

  assign busy = stage != IDLE || write_pending;

endmodule
