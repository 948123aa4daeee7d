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

  // PIPELINE REGISTERS
  logic       valid1, valid2, valid3, valid4;
  logic [2:0] kind1, kind2, kind3, kind4;
  logic [3:0] level1, level2, level3, level4;
  logic [5:0] chunk1, chunk2, chunk3, chunk4;
  logic [1:0] source1, source2, source3, source4;
  logic       upper1, upper2, upper3, upper4;
  logic       write1, write2, write3, write4;
  logic [5:0] write_row1, write_row2, write_row3, write_row4;
  logic [3:0] bottom1, bottom2, bottom3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      kind1 <= '0;
      kind2 <= '0;
      kind3 <= '0;
      kind4 <= '0;
      level1 <= '0;
      level2 <= '0;
      level3 <= '0;
      level4 <= '0;
      chunk1 <= '0;
      chunk2 <= '0;
      chunk3 <= '0;
      chunk4 <= '0;
      source1 <= '0;
      source2 <= '0;
      source3 <= '0;
      source4 <= '0;
      upper1 <= 1'b0;
      upper2 <= 1'b0;
      upper3 <= 1'b0;
      upper4 <= 1'b0;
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
      bottom3 <= '0;
    end else begin
      valid1 <= issue_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3 && kind3 != KIND_FETCH;
      kind1 <= issue_kind;
      kind2 <= kind1;
      kind3 <= kind2;
      kind4 <= kind3;
      level1 <= issue_level;
      level2 <= level1;
      level3 <= level2;
      level4 <= level3;
      chunk1 <= issue_chunk;
      chunk2 <= chunk1;
      chunk3 <= chunk2;
      chunk4 <= chunk3;
      source1 <= issue_source;
      source2 <= source1;
      source3 <= source2;
      source4 <= source3;
      upper1 <= issue_upper;
      upper2 <= upper1;
      upper3 <= upper2;
      upper4 <= upper3;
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
      bottom3 <= bottom2;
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
    always_comb begin
      slot_operand[k] = read_row[OPERAND_BITS*k +: OPERAND_BITS];
      if (source3 != SOURCE_RAM) begin
        slot_operand[k] = '0;
        for (int level = 1; level <= FLOP_TOP; level++) begin
          if (int'(level3) + 1 == level) begin
            for (int i = 0; i < (1 << (level - 1)); i++) begin
              slot_operand[k][6*i +: 6] = level_llr[k][6*((1 << level) - 2 + i) +: 6];
              slot_operand[k][6*(P + i) +: 6] = level_llr[k][6*((1 << level) - 2 + (1 << (level - 1)) + i) +: 6];
            end
          end
        end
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
        logic [2*P-1:0] fetched;
        always_ff @(posedge clk) begin
          if (reset) begin
            fetched <= '0;
          end else if (valid2 && kind2 == KIND_FETCH && int'(level2) == m) begin
            fetched <= macro_row[SLOT_BITS*k + OPERAND_BITS +: 2*P];
          end
        end
        assign slot_partial[k][m] = chunk3[m - LOG_P - 1] ? fetched[P +: P] : fetched[0 +: P];
      end
    end
    assign slot_partial[k][0] = '0;
  end

  // M4 TO M3: FORWARDED OPERANDS
  // A parent of 2P LLRs comes in two steps, so its first chunk is already in the flops. N is at least
  // 128, so a step reading the channel never writes a flop level and is left out of the forward path.
  logic [5:0]              result [8][P];
  logic                    forward3;
  logic [OPERAND_BITS-1:0] forwarded [8];

  assign forward3 = valid4 && kind4 != KIND_PAIR && kind4 != KIND_G0 && source4 != SOURCE_CHANNEL && int'(level4) <= FLOP_TOP;

  for (genvar l = 0; l < 8; l++) begin : g_forward
    always_comb begin
      forwarded[l] = '0;
      for (int level = 1; level <= FLOP_TOP; level++) begin
        if (int'(level4) == level) begin
          for (int i = 0; i < (1 << (level - 1)) && i < P; i++) begin
            if (level == FLOP_TOP) begin
              forwarded[l][6*i +: 6] = level_llr[l][6*((1 << level) - 2 + i) +: 6];
              forwarded[l][6*(P + i) +: 6] = result[l][i];
            end else begin
              forwarded[l][6*i +: 6] = result[l][i];
              forwarded[l][6*(P + i) +: 6] = result[l][(1 << (level - 1)) + i];
            end
          end
        end
      end
    end
  end

  // M3: CROSSBAR AND PARTIAL SUMS PER PATH
  logic [OPERAND_BITS-1:0] operand [8];
  logic [P-1:0]            beta [8];
  logic                    own_read3;

  assign own_read3 = kind3 == KIND_F || kind3 == KIND_FG || kind3 == KIND_PAIR;

  for (genvar l = 0; l < 8; l++) begin : g_path_fetch
    logic [2:0] operand_slot;
    logic [2:0] parent_pointer;

    always_comb begin
      parent_pointer = '0;
      for (int m = 1; m <= 8; m++) begin
        if (int'(level3) + 1 == m) begin
          parent_pointer = pointers[24*l + 3*(m-1) +: 3];
        end
      end
    end

    assign operand_slot = own_read3 ? 3'(l) : parent_pointer;

    // An own-slot read whose parent is still in M4 takes the PE results directly.
    always_ff @(posedge clk) begin
      if (reset) begin
        operand[l] <= '0;
      end else begin
        operand[l] <= (forward3 && own_read3 && source3 == SOURCE_FLOPS) ? forwarded[l] : slot_operand[operand_slot];
      end
    end

    always_comb begin
      logic [P-1:0] sum;
      logic         spine_leaf;
      spine_leaf = bottom3 == 4'd0;
      for (int i = 0; i < P; i++) begin
        sum[i] = spine_leaf && (last_leaf[l] ^ (!i[0] && left_leaf[l]));
      end
      for (int m = 1; m < 8; m++) begin
        logic [2:0] slot;
        logic       index_bit;
        slot = pointers[24*l + 3*(m-1) +: 3];
        for (int i = 0; i < P; i++) begin
          index_bit = (m < LOG_P) ? i[m] : chunk3[(m >= LOG_P) ? m - LOG_P : 0];
          if (m >= int'(bottom3) && m < int'(level3) && !index_bit) begin
            sum[i] = sum[i] ^ slot_partial[slot][m][i];
          end
        end
      end
      if (kind3 == KIND_FG) begin
        sum = '0;
      end
      beta[l] = sum;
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

  // M4: PE OPERANDS
  logic [5:0] channel_a [P];
  logic [5:0] channel_b [P];
  logic [3:0] channel_offset;

  assign channel_offset = 4'((chunk4 * P) & 15);

  for (genvar i = 0; i < P; i++) begin : g_channel
    assign channel_a[i] = channel_llr(llr_read_data[8*(int'(channel_offset) + i) +: 8]);
    assign channel_b[i] = channel_llr(llr_read_data[128 + 8*(int'(channel_offset) + i) +: 8]);
  end

  logic pair4;

  assign pair4 = kind4 == KIND_PAIR;

  logic [5:0] pe_a [8][P];
  logic [5:0] pe_b [8][P];
  logic       pe_beta [8][P];
  logic [5:0] pe_f [8][P];
  logic [5:0] pe_g [8][P];

  for (genvar l = 0; l < 8; l++) begin : g_path
    for (genvar i = 0; i < P; i++) begin : g_lane
      always_comb begin
        if (source4 == SOURCE_CHANNEL) begin
          pe_a[l][i] = channel_a[i];
          pe_b[l][i] = channel_b[i];
        end else if (pair4) begin
          pe_a[l][i] = operand[l][0 +: 6];
          pe_b[l][i] = operand[l][6*P +: 6];
        end else begin
          pe_a[l][i] = operand[l][6*i +: 6];
          pe_b[l][i] = operand[l][6*(P + i) +: 6];
        end
        pe_beta[l][i] = pair4 ? (i == 2) : beta4[l][i];
      end

      polar_pe u_pe (
        .a     (pe_a[l][i]),
        .b     (pe_b[l][i]),
        .beta  (pe_beta[l][i]),
        .f_out (pe_f[l][i]),
        .g_out (pe_g[l][i])
      );

      assign result[l][i] = (kind4 == KIND_F || (pair4 && i == 0)) ? pe_f[l][i] : pe_g[l][i];
    end
  end

  // M4: RESULTS
  logic lanes_valid [P];
  logic to_flops4;
  logic to_ram4;
  logic stores_partial4;

  for (genvar i = 0; i < P; i++) begin : g_lane_valid
    assign lanes_valid[i] = (int'(level4) >= LOG_P) || (i < (1 << level4));
  end

  assign to_flops4 = valid4 && (kind4 == KIND_F || kind4 == KIND_FG || kind4 == KIND_G) && int'(level4) <= FLOP_TOP;
  assign to_ram4 = valid4 && (kind4 == KIND_F || kind4 == KIND_FG || kind4 == KIND_G || (RAM_PARTIALS && kind4 == KIND_G0))
                && int'(level4) > FLOP_TOP;
  assign stores_partial4 = valid4 && (kind4 == KIND_FG || kind4 == KIND_G || kind4 == KIND_G0);

  for (genvar l = 0; l < 8; l++) begin : g_store
    always_ff @(posedge clk) begin
      if (reset) begin
        level_llr[l] <= '0;
      end else if (to_flops4) begin
        for (int level = 1; level <= FLOP_TOP; level++) begin
          if (int'(level4) == level) begin
            for (int i = 0; i < P; i++) begin
              if (level < FLOP_TOP && i < (1 << level)) begin
                level_llr[l][6*((1 << level) - 2 + i) +: 6] <= result[l][i];
              end
              if (level == FLOP_TOP && !chunk4[0]) begin
                level_llr[l][6*((1 << level) - 2 + i) +: 6] <= result[l][i];
              end
              if (level == FLOP_TOP && chunk4[0]) begin
                level_llr[l][6*((1 << level) - 2 + P + i) +: 6] <= result[l][i];
              end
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
          end else if (stores_partial4 && int'(level4) == m && int'(chunk4) % CHUNKS == j) begin
            partial_sum[l][(1 << m) - 2 + WIDTH*j +: WIDTH] <= beta4[l][WIDTH-1:0];
          end
        end
      end
    end
  end

  assign pointer_set = valid4 && !pair4;
  assign pointer_level = level4;

  // M4: ROW REGISTER, WRITTEN TO THE MACROS IN M5
  logic [ROW_BITS-1:0] write_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_row <= '0;
    end else if (to_ram4) begin
      for (int l = 0; l < 8; l++) begin
        for (int i = 0; i < P; i++) begin
          if (upper4) begin
            write_row[SLOT_BITS*l + 6*P + 6*i +: 6] <= result[l][i];
          end else begin
            write_row[SLOT_BITS*l + 6*i +: 6] <= result[l][i];
          end
        end
        if (RAM_PARTIALS) begin
          if (upper4) begin
            write_row[SLOT_BITS*l + OPERAND_BITS + P +: P] <= (kind4 == KIND_F) ? '0 : beta4[l];
          end else begin
            write_row[SLOT_BITS*l + OPERAND_BITS +: P] <= (kind4 == KIND_F) ? '0 : beta4[l];
          end
        end
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro_data
    if (MACRO_BITS < 256) begin : g_pad
      assign ram_write_data[256*m +: 256] = {{(256 - MACRO_BITS){1'b0}}, write_row[MACRO_BITS*m +: MACRO_BITS]};
    end else begin : g_full
      assign ram_write_data[256*m +: 256] = write_row[MACRO_BITS*m +: MACRO_BITS];
    end
  end

  // M4: LEAF PAIR REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
      pair_llr0 <= '0;
      pair_llr1_zero <= '0;
      pair_llr1_one <= '0;
    end else begin
      pair_valid <= valid4 && pair4;
      if (valid4 && pair4) begin
        for (int l = 0; l < 8; l++) begin
          pair_llr0[6*l +: 6] <= pe_f[l][0];
          pair_llr1_zero[6*l +: 6] <= pe_g[l][1];
          pair_llr1_one[6*l +: 6] <= pe_g[l][2];
        end
      end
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
      penalty_pending <= valid4 && (kind4 == KIND_FG || kind4 == KIND_G0);
      for (int l = 0; l < 8; l++) begin
        for (int i = 0; i < P; i++) begin
          logic [5:0] value;
          value = (kind4 == KIND_FG) ? pe_f[l][i] : pe_g[l][i];
          penalty_source[l][i] <= (lanes_valid[i] && value[5]) ? value[4:0] : 5'd0;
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
