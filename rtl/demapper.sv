// Channel LLRs of every enabled PDCCH candidate, in codeword order, into the LLR SRAM.
module demapper (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [4:0]   cfg_llr_shift,
  input  logic [15:0]  cfg_scramble_id,
  input  logic [15:0]  cfg_scramble_rnti,
  input  logic [7:0]   cfg_dci_size,
  input  logic [31:0]  cfg_candidates,
  input  logic [3:0]   cfg_bundles,
  input  logic [67:0]  bundle_sum_i,
  input  logic [67:0]  bundle_sum_q,
  input  logic [79:0]  re_data_in,
  input  logic         llr_read_enable,
  input  logic [5:0]   llr_read_address,
  output logic         done,
  output logic [3:0]   candidate_usable,
  output logic [2:0]   bundle_select,
  output logic         re_read_enable,
  output logic [2:0]   re_read_bundle,
  output logic [5:0]   re_read_index,
  output logic [255:0] llr_read_data
);

  // Sub-block interleaver pattern of the polar rate matching, entry 0 rightmost
  localparam logic [31:0][4:0] PATTERN = {
    5'd31, 5'd30, 5'd29, 5'd27, 5'd28, 5'd26, 5'd25, 5'd24,
    5'd23, 5'd15, 5'd22, 5'd14, 5'd21, 5'd13, 5'd20, 5'd12,
    5'd19, 5'd11, 5'd18, 5'd10, 5'd17, 5'd9, 5'd16, 5'd8,
    5'd7, 5'd6, 5'd5, 5'd3, 5'd4, 5'd2, 5'd1, 5'd0
  };

  // Wait after the last item, long enough for its group to be written
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    PARAMS,
    CHECK,
    PREPARE,
    ISSUE,
    DRAIN,
    FINISH
  } state_t;

  state_t state;

  // CANDIDATE
  logic [1:0] candidate;
  logic       enabled;
  logic [1:0] subband;
  logic [2:0] first_cce;
  logic [1:0] al_code;

  logic [7:0] code_k;
  logic [9:0] code_e;
  logic [3:0] code_n_log;
  logic       code_repetition;
  logic       code_puncturing;
  logic       code_shortening;
  logic       code_fits;

  polar_code_params u_params (
    .dci_size    (cfg_dci_size),
    .al_code     (al_code),
    .k           (code_k),
    .e           (code_e),
    .n_log       (code_n_log),
    .repetition  (code_repetition),
    .puncturing  (code_puncturing),
    .shortening  (code_shortening),
    .fits        (code_fits)
  );

  logic [9:0] length_e;
  logic [3:0] n_log;
  logic       puncturing;
  logic       shortening;
  logic       fits;
  logic       in_coreset;             // first CCE + AL <= BUNDLES
  logic       usable;

  always_ff @(posedge clk) begin
    if (reset) begin
      length_e <= '0;
      n_log <= '0;
      puncturing <= 1'b0;
      shortening <= 1'b0;
      fits <= 1'b0;
      in_coreset <= 1'b0;
    end else begin
      length_e <= code_e;
      n_log <= code_n_log;
      puncturing <= code_puncturing;
      shortening <= code_shortening;
      fits <= code_fits;
      in_coreset <= ({1'b0, first_cce} + (4'd1 << al_code)) <= cfg_bundles;
    end
  end

  assign usable = enabled && in_coreset && fits;

  // SIZES OF THE CANDIDATE
  logic [9:0] length_n;
  logic [9:0] missing;                // N - E when E < N
  logic [2:0] block_shift;            // log2(N / 32)
  logic [3:0] block_mask;             // N / 32 - 1
  logic [8:0] n_mask;                 // N - 1

  assign length_n = 10'd1 << n_log;
  assign missing = length_n - length_e;

  // ITEMS
  // An item is one data RE, or one pair of shortened positions, and takes two
  // cycles, one for each of its bits. Every N is at least 128 and every E a
  // multiple of N / 32, so a group (the items of one block) holds at least two
  // items and group ends are at least four cycles apart, as the
  // read-modify-write of the LLR SRAM needs.
  logic [8:0] n;                      // codeword index of the item's first bit
  logic [8:0] real_left;              // data REs still to issue
  logic [7:0] fill_left;              // shortened pairs still to issue
  logic [2:0] bundle;
  logic [5:0] position;
  logic       phase;                  // second cycle of an item
  logic [4:0] init_count;
  logic [3:0] drain_count;

  logic       gold_ready;
  logic [1:0] gold_bits;
  logic       gold_advance;

  logic       item_real;
  logic       item_available;
  logic       item_group_end;
  logic       issue;
  logic [4:0] item_block;
  logic [4:0] item_pattern;
  logic [7:0] item_offset;

  assign item_real = (real_left != '0);
  assign item_available = item_real || (fill_left != '0);
  assign item_group_end = (((n[3:0] + 4'd2) & block_mask) == 4'd0);
  assign issue = (state == ISSUE) && item_available && !phase;

  assign item_block = 5'(n >> block_shift);
  assign item_pattern = PATTERN[item_block];
  assign item_offset = ({4'd0, item_pattern[3:0]} << block_shift) | {4'd0, n[3:0] & block_mask};

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      candidate <= '0;
      candidate_usable <= '0;
      enabled <= 1'b0;
      subband <= '0;
      first_cce <= '0;
      al_code <= '0;
      done <= 1'b0;
      block_shift <= '0;
      block_mask <= '0;
      n_mask <= '0;
      n <= '0;
      real_left <= '0;
      fill_left <= '0;
      bundle <= '0;
      position <= '0;
      phase <= 1'b0;
      init_count <= '0;
      drain_count <= '0;
    end else if (start) begin
      state <= SELECT;
      candidate <= '0;
      candidate_usable <= '0;
      done <= 1'b0;
      phase <= 1'b0;
    end else begin
      done <= 1'b0;
      phase <= issue;
      case (state)
        SELECT: begin
          {al_code, first_cce, subband, enabled} <= cfg_candidates[8*candidate +: 8];
          state <= PARAMS;
        end
        PARAMS: begin
          state <= CHECK;
        end
        CHECK: begin
          block_shift <= 3'(n_log - 4'd5);
          block_mask <= 4'((10'd1 << (n_log - 4'd5)) - 10'd1);
          n_mask <= 9'(length_n - 10'd1);
          n <= puncturing ? missing[8:0] : 9'd0;
          real_left <= length_e[9:1];
          fill_left <= shortening ? missing[8:1] : 8'd0;
          bundle <= first_cce;
          position <= '0;
          init_count <= '0;
          drain_count <= '0;
          if (usable) begin
            candidate_usable <= candidate_usable | (4'd1 << candidate);
            state <= PREPARE;
          end else if (candidate == 2'd3) begin
            state <= FINISH;
          end else begin
            candidate <= candidate + 1'b1;
            state <= SELECT;
          end
        end
        PREPARE: begin
          if (!init_count[4]) begin
            init_count <= init_count + 1'b1;
          end else if (gold_ready) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (issue) begin
            n <= (n + 9'd2) & n_mask;
            if (item_real) begin
              real_left <= real_left - 1'b1;
              if (position == 6'd53) begin
                position <= '0;
                bundle <= bundle + 1'b1;
              end else begin
                position <= position + 1'b1;
              end
            end else begin
              fill_left <= fill_left - 1'b1;
            end
          end else if (!item_available) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 1'b1;
          if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
            if (candidate == 2'd3) begin
              state <= FINISH;
            end else begin
              candidate <= candidate + 1'b1;
              state <= SELECT;
            end
          end
        end
        FINISH: begin
          done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SCRAMBLING SEQUENCE
  gold_sequence #(
    .OUTPUT_BITS (2),
    .STRIDE      (16),
    .SKIP_WIDTH  (11)
  ) u_gold (
    .clk     (clk),
    .reset   (reset),
    .load    ((state == CHECK) && usable && !start),
    .c_init  ({cfg_scramble_rnti[14:0], cfg_scramble_id}),
    .skip    (11'd1600),
    .advance (gold_advance),
    .ready   (gold_ready),
    .bits    (gold_bits)
  );

  // BIT PIPELINE
  // Stage s holds, s cycles after the RE read request of its item, the first
  // bit of the item (phase 0) or, one cycle later, its second bit (phase 1).
  localparam int STAGES = 10;

  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0]      stage_phase;
  logic [STAGES-1:0]      stage_fill;
  logic [STAGES-1:0]      stage_group_end;
  logic [STAGES-1:0]      stage_high;
  logic [STAGES-1:0][3:0] stage_word;
  logic [STAGES-1:0][2:0] stage_slot;
  logic [1:0][2:0]        bundle_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      re_read_enable <= 1'b0;
      re_read_bundle <= '0;
      re_read_index <= '0;
      bundle_delay <= '0;
      bundle_select <= '0;
      stage_valid <= '0;
      stage_phase <= '0;
      stage_fill <= '0;
      stage_group_end <= '0;
      stage_high <= '0;
      stage_word <= '0;
      stage_slot <= '0;
    end else begin
      re_read_enable <= issue && item_real;
      re_read_bundle <= bundle;
      re_read_index <= position;
      bundle_delay[0] <= re_read_bundle;
      bundle_delay[1] <= bundle_delay[0];
      bundle_select <= bundle_delay[1];
      stage_valid[0] <= issue || phase;
      stage_phase[0] <= phase;
      if (issue) begin
        stage_fill[0] <= !item_real;
        stage_group_end[0] <= item_group_end;
        stage_high[0] <= item_pattern[4];
        stage_word[0] <= item_offset[7:4];
        stage_slot[0] <= item_offset[3:1];
      end
      stage_valid[STAGES-1:1] <= stage_valid[STAGES-2:0];
      stage_phase[STAGES-1:1] <= stage_phase[STAGES-2:0];
      stage_fill[STAGES-1:1] <= stage_fill[STAGES-2:0];
      stage_group_end[STAGES-1:1] <= stage_group_end[STAGES-2:0];
      stage_high[STAGES-1:1] <= stage_high[STAGES-2:0];
      stage_word[STAGES-1:1] <= stage_word[STAGES-2:0];
      stage_slot[STAGES-1:1] <= stage_slot[STAGES-2:0];
    end
  end

  // EQUALIZATION
  // zI = yI HI + yQ HQ in phase 0 and zQ = yQ HI - yI HQ in phase 1, on one
  // pair of multipliers. |H| is at most 18 * 1024, so 16 bits of it are used.
  // Each 10x16 product is split on the RE into an unsigned lower and a signed
  // upper five bits, and the halves are added in the next stage.
  // The zero extension goes through a variable because Verilator 5.046 sign-extends {1'b0, y} from
  // bit 4 when it inlines the function, and the product then falls short by 32 h in simulation.
  function automatic logic signed [20:0] times_low(input logic signed [15:0] h, input logic [4:0] y);
    logic signed [5:0] operand;
    operand = {1'b0, y};
    return 21'(h * operand);
  endfunction

  function automatic logic signed [20:0] times_high(input logic signed [15:0] h, input logic [4:0] y);
    return 21'(h * $signed(y));
  endfunction

  // Phase 1 swaps the RE parts at the register to keep the mux out of the multiply.
  logic [9:0]         first_re;       // multiplies HI
  logic [9:0]         second_re;      // multiplies HQ
  logic signed [15:0] channel_i;
  logic signed [15:0] channel_q;
  logic signed [20:0] first_low;
  logic signed [20:0] first_high;
  logic signed [20:0] second_low;
  logic signed [20:0] second_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_re <= '0;
      second_re <= '0;
      channel_i <= '0;
      channel_q <= '0;
    end else if (stage_phase[3]) begin
      first_re <= second_re;
      second_re <= first_re;
    end else begin
      first_re <= re_data_in[20*subband +: 10];
      second_re <= re_data_in[20*subband+10 +: 10];
      channel_i <= bundle_sum_i[17*subband +: 16];
      channel_q <= bundle_sum_q[17*subband +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_low <= '0;
      first_high <= '0;
      second_low <= '0;
      second_high <= '0;
    end else begin
      first_low <= times_low(channel_i, first_re[4:0]);
      first_high <= times_high(channel_i, first_re[9:5]);
      second_low <= times_low(channel_q, second_re[4:0]);
      second_high <= times_high(channel_q, second_re[9:5]);
    end
  end

  logic signed [25:0] first_product;
  logic signed [25:0] second_product;
  logic signed [26:0] equalized;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_product <= '0;
      second_product <= '0;
      equalized <= '0;
    end else begin
      first_product <= (26'(first_high) <<< 5) + 26'(first_low);
      second_product <= (26'(second_high) <<< 5) + 26'(second_low);
      equalized <= stage_phase[6] ? 27'(first_product) - 27'(second_product) : 27'(first_product) + 27'(second_product);
    end
  end

  // LLR SCALING
  logic signed [31:0] wide;
  logic signed [26:0] shifted;
  logic               round;

  assign wide = 32'(equalized);

  always_ff @(posedge clk) begin
    if (reset) begin
      shifted <= '0;
      round <= 1'b0;
    end else begin
      shifted <= 27'(wide >>> cfg_llr_shift);
      round <= (cfg_llr_shift != 5'd0) && wide[cfg_llr_shift - 5'd1];
    end
  end

  function automatic logic [7:0] saturate(input logic signed [26:0] value, input logic round_up);
    logic signed [27:0] rounded;
    rounded = 28'(value) + 28'(round_up);
    if (rounded > 28'sd127) begin
      return 8'd127;
    end
    if (rounded < -28'sd127) begin
      return 8'h81;
    end
    return rounded[7:0];
  endfunction

  // DESCRAMBLING
  // The sign is applied before collection, so collection is only a lane
  // select. sat8 is symmetric, so the negation stays in range.
  logic [7:0] llr;
  logic [7:0] value;
  logic       flip;

  assign gold_advance = stage_valid[8] && stage_phase[8] && !stage_fill[8];
  assign llr = saturate(shifted, round);
  assign flip = stage_phase[8] ? gold_bits[1] : gold_bits[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      value <= '0;
    end else begin
      value <= stage_fill[8] ? 8'd127 : (flip ? -llr : llr);
    end
  end

  // COLLECTION
  // A group is the run of items that falls into one half-word, so it is
  // merged into the SRAM with a single read-modify-write.
  logic [3:0]   lane;
  logic [127:0] collect_data;
  logic [7:0]   collect_mask;
  logic [127:0] merge_data;
  logic [31:0]  merge_select;         // 8-bit lanes of the word to merge
  logic [3:0]   merge_word;
  logic         merge_high;
  logic [3:0]   merge_delay;          // merge_delay[0]: group ready for its read
  logic [7:0]   group_mask;

  logic [127:0] collect_next;
  logic [31:0]  select_next;

  assign lane = {stage_slot[9], stage_phase[9]};
  assign group_mask = collect_mask | (8'd1 << stage_slot[9]);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      collect_next[8*j +: 8] = (lane == 4'(j)) ? value : collect_data[8*j +: 8];
      select_next[j] = !stage_high[9] && group_mask[j/2];
      select_next[16+j] = stage_high[9] && group_mask[j/2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      collect_data <= '0;
      collect_mask <= '0;
      merge_data <= '0;
      merge_select <= '0;
      merge_word <= '0;
      merge_high <= 1'b0;
      merge_delay <= '0;
    end else begin
      merge_delay <= {merge_delay[2:0], stage_valid[9] && stage_group_end[9] && stage_phase[9]};
      if (stage_valid[9]) begin
        collect_data <= collect_next;
        if (stage_phase[9] && stage_group_end[9]) begin
          merge_data <= collect_next;
          merge_select <= select_next;
          merge_word <= stage_word[9];
          merge_high <= stage_high[9];
          collect_mask <= '0;
        end else if (stage_phase[9]) begin
          collect_mask <= group_mask;
        end
      end
    end
  end

  // MERGE
  // Every addition saturates, so repeated bits are summed in order of k.
  function automatic logic [7:0] add_llr(input logic [7:0] a, input logic [7:0] b);
    logic signed [8:0] sum;
    sum = 9'($signed(a)) + 9'($signed(b));
    if (sum > 9'sd127) begin
      return 8'd127;
    end
    if (sum < -9'sd127) begin
      return 8'h81;
    end
    return sum[7:0];
  endfunction

  logic [127:0] old_half;
  logic [127:0] new_half;
  logic [255:0] merged;

  assign old_half = merge_high ? llr_read_data[255:128] : llr_read_data[127:0];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      new_half[8*j +: 8] = add_llr(old_half[8*j +: 8], merge_data[8*j +: 8]);
    end
    for (int j = 0; j < 32; j++) begin
      merged[8*j +: 8] = merge_select[j] ? new_half[8*(j%16) +: 8] : llr_read_data[8*j +: 8];
    end
  end

  // LLR SRAM PORT
  // The decoder's read request goes to the macro straight from the decoder's own request flops, so
  // that its channel LLRs are registered here one cycle after the request and reach its M3 stage.
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_write_data;
  logic         macro_enable;
  logic [5:0]   macro_address;
  logic [255:0] ram_read_data;
  logic         read_back;
  logic         clearing;

  assign clearing = (state == PREPARE) && !init_count[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
      ram_write_data <= '0;
    end else begin
      ram_write_data <= clearing ? 256'd0 : merged;
      if (clearing) begin
        ram_enable <= 1'b1;
        ram_write <= 1'b1;
        ram_address <= {candidate, init_count[3:0]};
      end else if (merge_delay[0] || merge_delay[3]) begin
        ram_enable <= 1'b1;
        ram_write <= merge_delay[3];
        ram_address <= {candidate, merge_word};
      end else begin
        ram_enable <= 1'b0;
        ram_write <= 1'b0;
      end
    end
  end

  // own accesses first
  assign macro_enable = ram_enable || llr_read_enable;
  assign macro_address = ram_enable ? ram_address : llr_read_address;

  sram_llr u_llr_ram (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (ram_write),
    .address    (macro_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_back <= 1'b0;
      llr_read_data <= '0;
    end else begin
      read_back <= macro_enable && !ram_write;
      if (read_back) begin
        llr_read_data <= ram_read_data;
      end
    end
  end

endmodule
