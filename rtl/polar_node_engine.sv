// Step pipeline of the list decoder: LLR fetch, pointer crossbar, partial sums and PEs for all eight paths.
module polar_node_engine #(
  parameter  int PE_PER_PATH = 8,
  localparam int MACROS = (PE_PER_PATH == 16) ? 6 : 4,
  localparam int PENALTY_BITS = (PE_PER_PATH == 4) ? 7 : ((PE_PER_PATH == 8) ? 8 : 9)
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic [1:0]                candidate,

  // step from the sequencer, registered here
  input  logic                      issue_valid,
  input  logic [2:0]                issue_kind,
  input  logic [3:0]                issue_level,
  input  logic [5:0]                issue_chunk,
  input  logic [1:0]                issue_source,
  input  logic [5:0]                issue_read_row,
  input  logic                      issue_upper,
  input  logic                      issue_write,
  input  logic [5:0]                issue_write_row,
  input  logic [3:0]                issue_bottom,
  input  logic [3:0]                issue_channel_word,

  // path state
  input  logic [191:0]              pointers,       // slot l, level m (1 to 8) in [24l + 3(m-1) +: 3]
  input  logic [7:0]                left_leaf,
  input  logic [7:0]                last_leaf,
  output logic                      pointer_set,
  output logic [3:0]                pointer_level,

  // demapper LLR port
  output logic                      llr_read_enable,
  output logic [5:0]                llr_read_address,
  input  logic [255:0]              llr_read_data,

  // intermediate LLR macros
  output logic                      ram_enable,
  output logic                      ram_write,
  output logic [5:0]                ram_address,
  output logic [256*MACROS-1:0]     ram_write_data,
  input  logic [256*MACROS-1:0]     ram_read_data,

  // leaf pair and penalties
  output logic                      pair_valid,
  output logic [47:0]               pair_llr0,
  output logic [47:0]               pair_llr1_zero,
  output logic [47:0]               pair_llr1_one,
  output logic                      penalty_valid,
  output logic [8*PENALTY_BITS-1:0] penalty,
  output logic                      busy
);

  localparam int P = PE_PER_PATH;
  localparam int LOG_P = (P == 4) ? 2 : ((P == 8) ? 3 : 4);
  localparam int FLOP_TOP = LOG_P + 1;
  localparam int FLOP_LLRS = (2 << FLOP_TOP) - 2;
  localparam bit RAM_PARTIALS = P <= 8;                       // B_m above the flop levels in the rows' spare bits
  localparam int PARTIAL_TOP = RAM_PARTIALS ? FLOP_TOP : 7;   // highest B_m kept in flops
  localparam int PARTIAL_BITS = (2 << PARTIAL_TOP) - 2;
  localparam int OPERAND_BITS = 12 * P;
  localparam int SLOT_BITS = RAM_PARTIALS ? 14 * P : 12 * P;  // a slot's share of a row
  localparam int ROW_BITS = 8 * SLOT_BITS;
  localparam int MACRO_BITS = ROW_BITS / MACROS;
  localparam int OFFSETS = 16 / P;                            // chunk positions in a demapper word
  localparam int PARTIAL_CHUNKS = 1 << (PARTIAL_TOP - LOG_P);

  localparam logic [2:0] KIND_F = 3'd0;
  localparam logic [2:0] KIND_FG = 3'd1;
  localparam logic [2:0] KIND_G = 3'd2;
  localparam logic [2:0] KIND_G0 = 3'd3;
  localparam logic [2:0] KIND_PAIR = 3'd4;
  localparam logic [2:0] KIND_FETCH = 3'd5;
  localparam logic [1:0] SOURCE_CHANNEL = 2'd0;
  localparam logic [1:0] SOURCE_RAM = 2'd1;
  localparam logic [1:0] SOURCE_FLOPS = 2'd2;

  // Channel LLR (8-bit two's complement) to 6-bit sign-magnitude, saturated at 31.
  function automatic logic [5:0] channel_llr(input logic [7:0] value);
    logic [6:0] magnitude;
    magnitude = value[7] ? 7'(-value) : value[6:0];
    channel_llr = {value[7], (magnitude > 7'd31) ? 5'd31 : magnitude[4:0]};
  endfunction

  // Level m of a slot (LLRs at offset 2^m - 2) in operand order: LLR i to a-lane i and LLR 2^(m-1) + i
  // to b-lane i. Only the leaf pair reads level 1, and it needs its two LLRs in lanes 0 to 2.
  function automatic logic [OPERAND_BITS-1:0] level_operand(input logic [6*FLOP_LLRS-1:0] llrs, input int level);
    level_operand = '0;
    for (int i = 0; i < (1 << (level - 1)) && i < P; i++) begin
      level_operand[6*i +: 6] = llrs[6*((1 << level) - 2 + i) +: 6];
      level_operand[6*(P + i) +: 6] = llrs[6*((1 << level) - 2 + (1 << (level - 1)) + i) +: 6];
    end
    if (level == 1) begin
      for (int i = 1; i < 3; i++) begin
        level_operand[6*i +: 6] = level_operand[0 +: 6];
        level_operand[6*(P + i) +: 6] = level_operand[6*P +: 6];
      end
    end
  endfunction

  // STEP CONTROL BY STAGE
  logic       valid1, valid2, valid3, valid4;
  logic [2:0] kind1, kind2, kind3;
  logic [3:0] level1, level2, level3, level4;
  logic [5:0] chunk1, chunk2, chunk3;
  logic [1:0] source1, source2, source3;
  logic       upper1, upper2, upper3;
  logic       write1, write2, write3, write4;
  logic [5:0] write_row1, write_row2, write_row3, write_row4;
  logic [3:0] bottom1, bottom2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      kind1 <= '0;
      kind2 <= '0;
      kind3 <= '0;
      level1 <= '0;
      level2 <= '0;
      level3 <= '0;
      level4 <= '0;
      chunk1 <= '0;
      chunk2 <= '0;
      chunk3 <= '0;
      source1 <= '0;
      source2 <= '0;
      source3 <= '0;
      upper1 <= 1'b0;
      upper2 <= 1'b0;
      upper3 <= 1'b0;
      write1 <= 1'b0;
      write2 <= 1'b0;
      write3 <= 1'b0;
      write4 <= 1'b0;
      write_row1 <= '0;
      write_row2 <= '0;
      write_row3 <= '0;
      write_row4 <= '0;
      bottom1 <= '0;
      bottom2 <= '0;
    end else begin
      valid1 <= issue_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3 && kind3 != KIND_FETCH;
      kind1 <= issue_kind;
      kind2 <= kind1;
      kind3 <= kind2;
      level1 <= issue_level;
      level2 <= level1;
      level3 <= level2;
      level4 <= level3;
      chunk1 <= issue_chunk;
      chunk2 <= chunk1;
      chunk3 <= chunk2;
      source1 <= issue_source;
      source2 <= source1;
      source3 <= source2;
      upper1 <= issue_upper;
      upper2 <= upper1;
      upper3 <= upper2;
      write1 <= issue_valid && issue_write;
      write2 <= write1;
      write3 <= write2;
      write4 <= write3;
      write_row1 <= issue_write_row;
      write_row2 <= write_row1;
      write_row3 <= write_row2;
      write_row4 <= write_row3;
      bottom1 <= issue_bottom;
      bottom2 <= bottom1;
    end
  end

  // FETCH REQUESTS
  // A row write from M4 and a read from the issue stage never fall in one cycle; the sequencer keeps them apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
      llr_read_enable <= 1'b0;
      llr_read_address <= '0;
    end else begin
      ram_enable <= (valid4 && write4) || (issue_valid && issue_source == SOURCE_RAM);
      ram_write <= valid4 && write4;
      ram_address <= (valid4 && write4) ? write_row4 : issue_read_row;
      llr_read_enable <= issue_valid && issue_source == SOURCE_CHANNEL;
      llr_read_address <= {candidate, issue_channel_word};
    end
  end

  // M3 CONTROL, DECODED IN M2
  // Selects that fan out to whole operands are decoded a stage early and held in one register per slot or
  // per path. The copies are kept through synthesis so that none drives more than about a hundred pins.
  logic [7:1]        beta_mask3;        // B_m terms of this chunk's partial sums
  logic              spine_leaf3;
  logic              beta_sum3;
  logic              beta_pair3;
  logic              forward_step;      // the step in M3 takes the PE results of the step in M4

  assign forward_step = valid3 && kind3 != KIND_FETCH && kind3 != KIND_PAIR && kind3 != KIND_G0 && source3 != SOURCE_CHANNEL
                     && int'(level3) <= FLOP_TOP && source2 == SOURCE_FLOPS
                     && (kind2 == KIND_F || kind2 == KIND_FG || kind2 == KIND_PAIR);

  always_ff @(posedge clk) begin
    if (reset) begin
      beta_mask3 <= '0;
      spine_leaf3 <= 1'b0;
      beta_sum3 <= 1'b0;
      beta_pair3 <= 1'b0;
    end else begin
      for (int m = 1; m < 8; m++) begin
        beta_mask3[m] <= m >= int'(bottom2) && m < int'(level2) && (m < LOG_P || !chunk2[(m >= LOG_P) ? m - LOG_P : 0]);
      end
      spine_leaf3 <= bottom2 == 4'd0;
      beta_sum3 <= kind2 != KIND_FG && kind2 != KIND_PAIR;
      beta_pair3 <= kind2 == KIND_PAIR;
    end
  end

  // M4 CONTROL, DECODED IN M3
  logic                       pointer_set4;
  logic                       pair_step4;
  logic                       penalty_step4;
  logic [P-1:0]               penalty_f4;     // lane adds its f output to the penalty
  logic [P-1:0]               penalty_g4;     // lane adds its g output to the penalty
  logic [PARTIAL_TOP:1][PARTIAL_CHUNKS-1:0] partial_store4;   // B_m chunk loaded from beta

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_set4 <= 1'b0;
      pair_step4 <= 1'b0;
      penalty_step4 <= 1'b0;
      penalty_f4 <= '0;
      penalty_g4 <= '0;
      partial_store4 <= '0;
    end else begin
      pointer_set4 <= valid3 && kind3 != KIND_FETCH && kind3 != KIND_PAIR;
      pair_step4 <= valid3 && kind3 == KIND_PAIR;
      penalty_step4 <= valid3 && (kind3 == KIND_FG || kind3 == KIND_G0);
      for (int i = 0; i < P; i++) begin
        logic lane_valid;
        lane_valid = int'(level3) >= LOG_P || i < (1 << level3);
        penalty_f4[i] <= lane_valid && kind3 == KIND_FG;
        penalty_g4[i] <= lane_valid && kind3 == KIND_G0;
      end
      for (int m = 1; m <= PARTIAL_TOP; m++) begin
        for (int j = 0; j < PARTIAL_CHUNKS; j++) begin
          partial_store4[m][j] <= valid3 && (kind3 == KIND_FG || kind3 == KIND_G || kind3 == KIND_G0) && int'(level3) == m
                               && j < ((m < LOG_P) ? 1 : (1 << (m - LOG_P))) && int'(chunk3) % ((m < LOG_P) ? 1 : (1 << (m - LOG_P))) == j;
        end
      end
    end
  end

  // STORAGE IN FLOPS
  logic [6*FLOP_LLRS-1:0]  level_llr [8];       // level m at LLR offset 2^m - 2
  logic [PARTIAL_BITS-1:0] partial_sum [8];     // B_m at bit offset 2^m - 2

  // M2: MACRO OUTPUT REGISTERS
  // The operand, partial-sum and penalty registers load every cycle; only the step that loaded them reads them.
  logic [ROW_BITS-1:0]     macro_row;
  logic [8*OPERAND_BITS-1:0] read_row;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro_read
    assign macro_row[MACRO_BITS*m +: MACRO_BITS] = ram_read_data[256*m +: MACRO_BITS];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_row <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        read_row[OPERAND_BITS*k +: OPERAND_BITS] <= macro_row[SLOT_BITS*k +: OPERAND_BITS];
      end
    end
  end

  // M3: SLOT OPERANDS
  logic [OPERAND_BITS-1:0] slot_operand [8];
  logic [P-1:0]            slot_partial [8][8];    // per slot, B_m lanes for this chunk

  for (genvar k = 0; k < 8; k++) begin : g_slot
    (* keep *) logic              take_row3;      // copy of the slot's source select
    (* keep *) logic [FLOP_TOP:1] take_level3;

    always_ff @(posedge clk) begin
      if (reset) begin
        take_row3 <= 1'b0;
        take_level3 <= '0;
      end else begin
        take_row3 <= source2 == SOURCE_RAM;
        for (int level = 1; level <= FLOP_TOP; level++) begin
          take_level3[level] <= source2 != SOURCE_RAM && int'(level2) + 1 == level;
        end
      end
    end

    always_comb begin
      slot_operand[k] = read_row[OPERAND_BITS*k +: OPERAND_BITS] & {OPERAND_BITS{take_row3}};
      for (int level = 1; level <= FLOP_TOP; level++) begin
        slot_operand[k] = slot_operand[k] | (level_operand(level_llr[k], level) & {OPERAND_BITS{take_level3[level]}});
      end
    end

    for (genvar m = 1; m < 8; m++) begin : g_level
      if (m < LOG_P) begin : g_lanes
        for (genvar i = 0; i < P; i++) begin : g_lane
          assign slot_partial[k][m][i] = partial_sum[k][(1 << m) - 2 + (i % (1 << m))];
        end
      end else if (m <= PARTIAL_TOP) begin : g_chunk
        logic [5:0] chunk_index;
        assign chunk_index = chunk3 & 6'((1 << (m - LOG_P)) - 1);
        assign slot_partial[k][m] = partial_sum[k][(1 << m) - 2 + P * chunk_index +: P];
      end else begin : g_fetched
        // B_m chunk j is in row j mod H of level m, upper half when j >= H (H = 2^(m - LOG_P - 1))
        (* keep *) logic fetch_load2;   // copy per slot and level of the fetch decode
        logic [2*P-1:0]  fetched;

        always_ff @(posedge clk) begin
          if (reset) begin
            fetch_load2 <= 1'b0;
          end else begin
            fetch_load2 <= valid1 && kind1 == KIND_FETCH && int'(level1) == m;
          end
        end

        always_ff @(posedge clk) begin
          if (reset) begin
            fetched <= '0;
          end else if (fetch_load2) begin
            fetched <= macro_row[SLOT_BITS*k + OPERAND_BITS +: 2*P];
          end
        end
        assign slot_partial[k][m] = chunk3[m - LOG_P - 1] ? fetched[P +: P] : fetched[0 +: P];
      end
    end
    assign slot_partial[k][0] = '0;
  end

  // M3: CHANNEL LLRS
  // Every chunk position of the word is converted and the pick selects one, so the select is not in
  // series with the conversion. The pick is zero for other sources, and a channel step has no other
  // operand term.
  logic [OPERAND_BITS-1:0] channel_operand;

  for (genvar i = 0; i < P; i++) begin : g_channel
    (* keep *) logic [OFFSETS-1:0] channel_pick3;   // copy per lane of the chunk position in the word

    always_ff @(posedge clk) begin
      if (reset) begin
        channel_pick3 <= '0;
      end else begin
        for (int o = 0; o < OFFSETS; o++) begin
          channel_pick3[o] <= source2 == SOURCE_CHANNEL && int'(chunk2) % OFFSETS == o;
        end
      end
    end

    always_comb begin
      channel_operand[6*i +: 6] = '0;
      channel_operand[6*(P + i) +: 6] = '0;
      for (int o = 0; o < OFFSETS; o++) begin
        channel_operand[6*i +: 6] = channel_operand[6*i +: 6] | (channel_llr(llr_read_data[8*(P*o + i) +: 8]) & {6{channel_pick3[o]}});
        channel_operand[6*(P + i) +: 6] = channel_operand[6*(P + i) +: 6]
                                        | (channel_llr(llr_read_data[128 + 8*(P*o + i) +: 8]) & {6{channel_pick3[o]}});
      end
    end
  end

  // M3: CROSSBAR, FORWARDED OPERANDS AND PARTIAL SUMS PER PATH
  // A parent of 2P LLRs comes in two steps, so its first chunk is already in the flops when the second
  // is forwarded. N is at least 128, so a step reading the channel never writes a flop level.
  logic [5:0]              result [8][P];
  logic [OPERAND_BITS-1:0] operand [8];
  logic [P-1:0]            beta [8];

  for (genvar l = 0; l < 8; l++) begin : g_path_fetch
    (* keep *) logic              crossbar_take3;   // copies per path of the operand select
    (* keep *) logic [FLOP_TOP:1] forward_take3;
    (* keep *) logic [8:1]        parent_level3;    // level read through the pointers
    (* keep *) logic              own_read3;
    logic [2:0]                   parent_pointer;
    logic [2:0]                   operand_slot;
    logic [OPERAND_BITS-1:0]      forwarded;

    always_ff @(posedge clk) begin
      if (reset) begin
        crossbar_take3 <= 1'b0;
        forward_take3 <= '0;
        parent_level3 <= '0;
        own_read3 <= 1'b0;
      end else begin
        crossbar_take3 <= !forward_step;
        for (int m = 1; m <= 8; m++) begin
          parent_level3[m] <= int'(level2) + 1 == m;
        end
        own_read3 <= kind2 == KIND_F || kind2 == KIND_FG || kind2 == KIND_PAIR;
        for (int level = 1; level <= FLOP_TOP; level++) begin
          forward_take3[level] <= forward_step && int'(level3) == level;
        end
      end
    end

    always_comb begin
      parent_pointer = '0;
      for (int m = 1; m <= 8; m++) begin
        parent_pointer = parent_pointer | (pointers[24*l + 3*(m-1) +: 3] & {3{parent_level3[m]}});
      end
    end

    assign operand_slot = own_read3 ? 3'(l) : parent_pointer;

    always_comb begin
      forwarded = '0;
      for (int level = 1; level <= FLOP_TOP; level++) begin
        logic [6*FLOP_LLRS-1:0] produced;
        produced = level_llr[l];
        for (int i = 0; i < P && i < (1 << level); i++) begin
          produced[6*((1 << level) - 2 + ((level == FLOP_TOP) ? P : 0) + i) +: 6] = result[l][i];
        end
        forwarded = forwarded | (level_operand(produced, level) & {OPERAND_BITS{forward_take3[level]}});
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        operand[l] <= '0;
      end else begin
        operand[l] <= (slot_operand[operand_slot] & {OPERAND_BITS{crossbar_take3}}) | forwarded | channel_operand;
      end
    end

    always_comb begin
      logic [P-1:0] sum;
      for (int i = 0; i < P; i++) begin
        sum[i] = spine_leaf3 && (last_leaf[l] ^ (!i[0] && left_leaf[l]));
      end
      for (int m = 1; m < 8; m++) begin
        logic [2:0] slot;
        slot = pointers[24*l + 3*(m-1) +: 3];
        for (int i = 0; i < P; i++) begin
          if (beta_mask3[m] && (m >= LOG_P || !i[(m < LOG_P) ? m : 0])) begin
            sum[i] = sum[i] ^ slot_partial[slot][m][i];
          end
        end
      end
      for (int i = 0; i < P; i++) begin
        beta[l][i] = (beta_sum3 && sum[i]) || (beta_pair3 && i == 2);
      end
    end
  end

  logic [P-1:0] beta4 [8];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int l = 0; l < 8; l++) begin
        beta4[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 8; l++) begin
        beta4[l] <= beta[l];
      end
    end
  end

  // M4: PES AND RESULTS
  logic [5:0]              pe_f [8][P];
  logic [5:0]              pe_g [8][P];
  logic [OPERAND_BITS-1:0] write_llrs [8];
  logic [2*P-1:0]          write_partials [8];

  for (genvar l = 0; l < 8; l++) begin : g_path
    (* keep *) logic                result_f4;       // copies per path of the M4 selects and enables
    (* keep *) logic [FLOP_TOP-1:1] store_level4;
    (* keep *) logic [1:0]          store_top4;      // halves of the top flop level
    (* keep *) logic [1:0]          store_row4;      // halves of the row register
    (* keep *) logic                row_beta4;
    (* keep *) logic                pair_load4;

    always_ff @(posedge clk) begin
      if (reset) begin
        result_f4 <= 1'b0;
        store_level4 <= '0;
        store_top4 <= '0;
        store_row4 <= '0;
        row_beta4 <= 1'b0;
        pair_load4 <= 1'b0;
      end else begin
        logic computes;
        computes = valid3 && (kind3 == KIND_F || kind3 == KIND_FG || kind3 == KIND_G);
        result_f4 <= kind3 == KIND_F;
        for (int level = 1; level < FLOP_TOP; level++) begin
          store_level4[level] <= computes && int'(level3) == level;
        end
        store_top4[0] <= computes && int'(level3) == FLOP_TOP && !chunk3[0];
        store_top4[1] <= computes && int'(level3) == FLOP_TOP && chunk3[0];
        store_row4[0] <= (computes || (RAM_PARTIALS && valid3 && kind3 == KIND_G0)) && int'(level3) > FLOP_TOP && !upper3;
        store_row4[1] <= (computes || (RAM_PARTIALS && valid3 && kind3 == KIND_G0)) && int'(level3) > FLOP_TOP && upper3;
        row_beta4 <= kind3 != KIND_F;
        pair_load4 <= valid3 && kind3 == KIND_PAIR;
      end
    end

    for (genvar i = 0; i < P; i++) begin : g_lane
      polar_pe u_pe (
        .a     (operand[l][6*i +: 6]),
        .b     (operand[l][6*(P + i) +: 6]),
        .beta  (beta4[l][i]),
        .f_out (pe_f[l][i]),
        .g_out (pe_g[l][i])
      );

      assign result[l][i] = result_f4 ? pe_f[l][i] : pe_g[l][i];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        level_llr[l] <= '0;
      end else begin
        for (int level = 1; level < FLOP_TOP; level++) begin
          if (store_level4[level]) begin
            for (int i = 0; i < (1 << level); i++) begin
              level_llr[l][6*((1 << level) - 2 + i) +: 6] <= result[l][i];
            end
          end
        end
        for (int half = 0; half < 2; half++) begin
          if (store_top4[half]) begin
            for (int i = 0; i < P; i++) begin
              level_llr[l][6*((1 << FLOP_TOP) - 2 + P*half + i) +: 6] <= result[l][i];
            end
          end
        end
      end
    end

    for (genvar m = 1; m <= PARTIAL_TOP; m++) begin : g_partial
      localparam int CHUNKS = (m < LOG_P) ? 1 : (1 << (m - LOG_P));
      localparam int WIDTH = (m < LOG_P) ? (1 << m) : P;

      for (genvar j = 0; j < CHUNKS; j++) begin : g_chunk
        always_ff @(posedge clk) begin
          if (reset) begin
            partial_sum[l][(1 << m) - 2 + WIDTH*j +: WIDTH] <= '0;
          end else if (partial_store4[m][j]) begin
            partial_sum[l][(1 << m) - 2 + WIDTH*j +: WIDTH] <= beta4[l][WIDTH-1:0];
          end
        end
      end
    end

    // ROW SLICE AND LEAF PAIR
    // The pair's operand sits in lanes 0 to 2, and its beta is 1 in lane 2 only.
    always_ff @(posedge clk) begin
      if (reset) begin
        write_llrs[l] <= '0;
        write_partials[l] <= '0;
      end else begin
        for (int half = 0; half < 2; half++) begin
          if (store_row4[half]) begin
            for (int i = 0; i < P; i++) begin
              write_llrs[l][6*P*half + 6*i +: 6] <= result[l][i];
            end
            write_partials[l][P*half +: P] <= beta4[l] & {P{row_beta4}};
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        pair_llr0[6*l +: 6] <= '0;
        pair_llr1_zero[6*l +: 6] <= '0;
        pair_llr1_one[6*l +: 6] <= '0;
      end else if (pair_load4) begin
        pair_llr0[6*l +: 6] <= pe_f[l][0];
        pair_llr1_zero[6*l +: 6] <= pe_g[l][1];
        pair_llr1_one[6*l +: 6] <= pe_g[l][2];
      end
    end
  end

  assign pointer_set = pointer_set4;
  assign pointer_level = level4;

  // M4: ROW REGISTER, WRITTEN TO THE MACROS IN M5
  logic [ROW_BITS-1:0] write_row;

  for (genvar l = 0; l < 8; l++) begin : g_row
    assign write_row[SLOT_BITS*l +: OPERAND_BITS] = write_llrs[l];
    if (RAM_PARTIALS) begin : g_partials
      assign write_row[SLOT_BITS*l + OPERAND_BITS +: 2*P] = write_partials[l];
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro_data
    if (MACRO_BITS < 256) begin : g_pad
      assign ram_write_data[256*m +: 256] = {{(256 - MACRO_BITS){1'b0}}, write_row[MACRO_BITS*m +: MACRO_BITS]};
    end else begin : g_full
      assign ram_write_data[256*m +: 256] = write_row[MACRO_BITS*m +: MACRO_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pair_step4;
    end
  end

  // M4, M5: PENALTY OF SKIPPED NODES
  logic [4:0] penalty_source [8][P];
  logic       penalty_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      penalty_pending <= 1'b0;
      for (int l = 0; l < 8; l++) begin
        for (int i = 0; i < P; i++) begin
          penalty_source[l][i] <= '0;
        end
      end
    end else begin
      penalty_pending <= penalty_step4;
      for (int l = 0; l < 8; l++) begin
        for (int i = 0; i < P; i++) begin
          penalty_source[l][i] <= (pe_f[l][i][4:0] & {5{penalty_f4[i] && pe_f[l][i][5]}})
                                | (pe_g[l][i][4:0] & {5{penalty_g4[i] && pe_g[l][i][5]}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      penalty_valid <= 1'b0;
      penalty <= '0;
    end else begin
      penalty_valid <= penalty_pending;
      for (int l = 0; l < 8; l++) begin
        logic [PENALTY_BITS-1:0] total;
        total = '0;
        for (int i = 0; i < P; i++) begin
          total = total + PENALTY_BITS'(penalty_source[l][i]);
        end
        penalty[PENALTY_BITS*l +: PENALTY_BITS] <= total;
      end
    end
  end

  assign busy = valid1 || valid2 || valid3 || valid4 || penalty_pending || penalty_valid || pair_valid;

endmodule
