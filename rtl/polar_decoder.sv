// CRC-aided successive-cancellation list decoder (L = 8) for the DCI candidates of one occasion.
module polar_decoder #(
  parameter int PE_PER_PATH = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [7:0]   cfg_dci_size,
  input  logic [15:0]  cfg_dci_rnti,
  input  logic [31:0]  cfg_candidates,
  input  logic [3:0]   candidate_usable,
  output logic         llr_read_enable,
  output logic [5:0]   llr_read_address,
  input  logic [255:0] llr_read_data,
  output logic         done,
  output logic         pass,
  output logic [1:0]   candidate,
  output logic [127:0] payload,
  output logic [15:0]  cycles
);

  localparam int P = PE_PER_PATH;
  localparam int MACROS = (P == 16) ? 6 : 4;
  localparam int PENALTY_BITS = (P == 4) ? 7 : ((P == 8) ? 8 : 9);
  localparam logic [5:0] LIST_BASE = 6'd32;

  typedef enum logic [3:0] {
    IDLE,
    SELECT,
    PARAMETERS,
    BUILD,
    DECODE,
    VERDICT,
    CHOOSE,
    TRACE,
    PAYLOAD,
    FINISH
  } state_t;

  state_t state;

  // CODE PARAMETERS OF THE CANDIDATE
  logic [1:0] current;
  logic [7:0] k_value;
  logic [9:0] e_value;
  logic [3:0] n_log;
  logic       puncturing;
  logic       shortening;
  logic [7:0] information_size;
  logic [3:0] code_log;

  polar_code_params u_params (
    .dci_size   (cfg_dci_size),
    .al_code    (cfg_candidates[8*current + 6 +: 2]),
    .k          (k_value),
    .e          (e_value),
    .n_log      (n_log),
    .repetition (),
    .puncturing (puncturing),
    .shortening (shortening),
    .fits       ()
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      information_size <= '0;
      code_log <= 4'd5;
    end else if (state == PARAMETERS) begin
      information_size <= k_value;
      code_log <= n_log;
    end
  end

  // FROZEN SET
  logic        build_start;
  logic        build_done;
  logic        build_write;
  logic [5:0]  build_write_address;
  logic [63:0] build_write_data;
  logic [63:0] build_write_mask;
  logic        build_read;
  logic [5:0]  build_read_address;
  logic [63:0] decision_read_data;

  assign build_start = state == PARAMETERS;

  polar_frozen_builder u_builder (
    .clk              (clk),
    .reset            (reset),
    .start            (build_start),
    .code_log         (n_log),
    .information_size (k_value),
    .coded_size       (e_value),
    .puncturing       (puncturing),
    .shortening       (shortening),
    .write            (build_write),
    .write_address    (build_write_address),
    .write_data       (build_write_data),
    .write_mask       (build_write_mask),
    .read             (build_read),
    .read_address     (build_read_address),
    .read_data        (decision_read_data),
    .done             (build_done)
  );

  // CRC WALKER
  logic        payload_start;
  logic [23:0] syndrome_start;
  logic [23:0] leaf_column;
  logic        column_taken;
  logic [7:0]  walker_degree;
  logic        walker_taken;
  logic        walker_stopped;

  polar_crc_walker u_walker (
    .clk              (clk),
    .reset            (reset),
    .start            (build_start),
    .payload_start    (payload_start),
    .information_size (information_size),
    .payload_size     (cfg_dci_size),
    .rnti             (cfg_dci_rnti),
    .column_taken     (column_taken),
    .start_syndrome   (syndrome_start),
    .column           (leaf_column),
    .degree           (walker_degree),
    .taken            (walker_taken),
    .stopped          (walker_stopped)
  );

  // TREE WALK
  logic        decode_go;
  logic        list_read;
  logic [4:0]  list_word;
  logic        issue_valid;
  logic [2:0]  issue_kind;
  logic [3:0]  issue_level;
  logic [5:0]  issue_chunk;
  logic [1:0]  issue_source;
  logic [5:0]  issue_read_row;
  logic        issue_upper;
  logic        issue_write;
  logic [5:0]  issue_write_row;
  logic [3:0]  issue_bottom;
  logic [3:0]  issue_channel_word;
  logic        first_frozen;
  logic        second_frozen;
  logic        walk_finished;

  assign decode_go = state == BUILD && build_done;

  polar_sequencer #(
    .PE_PER_PATH (P)
  ) u_sequencer (
    .clk                (clk),
    .reset              (reset),
    .go                 (decode_go),
    .code_log           (code_log),
    .information_size   (information_size),
    .list_read          (list_read),
    .list_word          (list_word),
    .read_data          (decision_read_data),
    .issue_valid        (issue_valid),
    .issue_kind         (issue_kind),
    .issue_level        (issue_level),
    .issue_chunk        (issue_chunk),
    .issue_source       (issue_source),
    .issue_read_row     (issue_read_row),
    .issue_upper        (issue_upper),
    .issue_write        (issue_write),
    .issue_write_row    (issue_write_row),
    .issue_bottom       (issue_bottom),
    .issue_channel_word (issue_channel_word),
    .first_frozen       (first_frozen),
    .second_frozen      (second_frozen),
    .finished           (walk_finished)
  );

  // STEP PIPELINE AND LLR MACROS
  logic [191:0]            pointers;
  logic [7:0]              left_leaf;
  logic [7:0]              last_leaf;
  logic                    pointer_set;
  logic [3:0]              pointer_level;
  logic                    ram_enable;
  logic                    ram_write;
  logic [5:0]              ram_address;
  logic [256*MACROS-1:0]   ram_write_data;
  logic [256*MACROS-1:0]   ram_read_data;
  logic                    pair_valid;
  logic [47:0]             pair_llr0;
  logic [47:0]             pair_llr1_zero;
  logic [47:0]             pair_llr1_one;
  logic                    penalty_valid;
  logic [8*PENALTY_BITS-1:0] penalty;
  logic                    node_busy;

  polar_node_engine #(
    .PE_PER_PATH (P)
  ) u_node (
    .clk                (clk),
    .reset              (reset),
    .candidate          (current),
    .issue_valid        (issue_valid),
    .issue_kind         (issue_kind),
    .issue_level        (issue_level),
    .issue_chunk        (issue_chunk),
    .issue_source       (issue_source),
    .issue_read_row     (issue_read_row),
    .issue_upper        (issue_upper),
    .issue_write        (issue_write),
    .issue_write_row    (issue_write_row),
    .issue_bottom       (issue_bottom),
    .issue_channel_word (issue_channel_word),
    .pointers           (pointers),
    .left_leaf          (left_leaf),
    .last_leaf          (last_leaf),
    .pointer_set        (pointer_set),
    .pointer_level      (pointer_level),
    .llr_read_enable    (llr_read_enable),
    .llr_read_address   (llr_read_address),
    .llr_read_data      (llr_read_data),
    .ram_enable         (ram_enable),
    .ram_write          (ram_write),
    .ram_address        (ram_address),
    .ram_write_data     (ram_write_data),
    .ram_read_data      (ram_read_data),
    .pair_valid         (pair_valid),
    .pair_llr0          (pair_llr0),
    .pair_llr1_zero     (pair_llr1_zero),
    .pair_llr1_one      (pair_llr1_one),
    .penalty_valid      (penalty_valid),
    .penalty            (penalty),
    .busy               (node_busy)
  );

  sram_llr u_llr_ram0 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[0 +: 256]),
    .read_data  (ram_read_data[0 +: 256])
  );

  sram_llr u_llr_ram1 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[256 +: 256]),
    .read_data  (ram_read_data[256 +: 256])
  );

  sram_llr u_llr_ram2 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[512 +: 256]),
    .read_data  (ram_read_data[512 +: 256])
  );

  sram_llr u_llr_ram3 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[768 +: 256]),
    .read_data  (ram_read_data[768 +: 256])
  );

  if (MACROS == 6) begin : g_wide
    sram_llr u_llr_ram4 (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data[1024 +: 256]),
      .read_data  (ram_read_data[1024 +: 256])
    );

    sram_llr u_llr_ram5 (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data[1280 +: 256]),
      .read_data  (ram_read_data[1280 +: 256])
    );
  end

  // PATHS
  logic        list_initialise;
  logic [95:0] metrics;
  logic [7:0]  crc_clear;
  logic [3:0]  active;
  logic [4:0]  words_written;
  logic        list_busy;
  logic        decision_write;
  logic [4:0]  decision_address;
  logic [63:0] decision_data;

  assign list_initialise = decode_go;

  polar_path_list #(
    .PENALTY_BITS (PENALTY_BITS)
  ) u_paths (
    .clk              (clk),
    .reset            (reset),
    .initialise       (list_initialise),
    .information_size (information_size),
    .syndrome_start   (syndrome_start),
    .column           (leaf_column),
    .pair_valid       (pair_valid),
    .first_frozen     (first_frozen),
    .second_frozen    (second_frozen),
    .pair_llr0        (pair_llr0),
    .pair_llr1_zero   (pair_llr1_zero),
    .pair_llr1_one    (pair_llr1_one),
    .penalty_valid    (penalty_valid),
    .penalty          (penalty),
    .pointer_set      (pointer_set),
    .pointer_level    (pointer_level),
    .pointers         (pointers),
    .left_leaf        (left_leaf),
    .last_leaf        (last_leaf),
    .metrics          (metrics),
    .crc_clear        (crc_clear),
    .active           (active),
    .words_written    (words_written),
    .busy             (list_busy),
    .column_taken     (column_taken),
    .decision_write   (decision_write),
    .decision_address (decision_address),
    .decision_data    (decision_data)
  );

  // DECISION REGISTER FILE, REQUESTS REGISTERED AFTER THE MUX
  logic        trace_read;
  logic [4:0]  trace_word;
  logic        file_read_enable;
  logic [5:0]  file_read_address;
  logic        file_write_enable;
  logic [5:0]  file_write_address;
  logic [63:0] file_write_data;
  logic [63:0] file_write_mask;
  logic [63:0] file_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      file_read_enable <= 1'b0;
      file_read_address <= '0;
      file_write_enable <= 1'b0;
      file_write_address <= '0;
      file_write_data <= '0;
      file_write_mask <= '0;
    end else begin
      file_read_enable <= build_read || list_read || trace_read;
      if (state == BUILD) begin
        file_read_address <= build_read_address;
      end else if (state == DECODE) begin
        file_read_address <= LIST_BASE + {1'b0, list_word};
      end else begin
        file_read_address <= {1'b0, trace_word};
      end
      file_write_enable <= build_write || decision_write;
      if (state == BUILD) begin
        file_write_address <= build_write_address;
        file_write_data <= build_write_data;
        file_write_mask <= build_write_mask;
      end else begin
        file_write_address <= {1'b0, decision_address};
        file_write_data <= decision_data;
        file_write_mask <= '1;
      end
    end
  end

  regfile_decision u_decisions (
    .clk           (clk),
    .read_enable   (file_read_enable),
    .read_address  (file_read_address),
    .read_data     (file_read_data),
    .write_enable  (file_write_enable),
    .write_address (file_write_address),
    .write_data    (file_write_data),
    .write_mask    (file_write_mask)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_read_data <= '0;
    end else begin
      decision_read_data <= file_read_data;
    end
  end

  // CYCLE COUNT, FROM THE FIRST STEP TO THE VERDICT
  logic        counting;
  logic [15:0] cycle_count;
  logic        drained;

  assign drained = state == DECODE && walk_finished && !node_busy && !list_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      counting <= 1'b0;
      cycle_count <= '0;
    end else if (decode_go) begin
      counting <= 1'b0;
      cycle_count <= '0;
    end else if (state == DECODE && (counting || issue_valid)) begin
      counting <= 1'b1;
      if (cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
    end
  end

  // VERDICT: PASSING PATH WITH THE SMALLEST METRIC, THEN SLOT
  logic [3:0]  pair_pass;
  logic [11:0] pair_metric [4];
  logic [2:0]  pair_slot [4];
  logic        found;
  logic [2:0]  chosen;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_pass <= '0;
      for (int j = 0; j < 4; j++) begin
        pair_metric[j] <= '0;
        pair_slot[j] <= '0;
      end
    end else if (state == VERDICT) begin
      for (int j = 0; j < 4; j++) begin
        logic even_pass;
        logic odd_pass;
        logic odd_wins;
        even_pass = crc_clear[2*j] && 4'(2*j) < active;
        odd_pass = crc_clear[2*j + 1] && 4'(2*j + 1) < active;
        odd_wins = odd_pass && (!even_pass || metrics[12*(2*j + 1) +: 12] < metrics[12*(2*j) +: 12]);
        pair_pass[j] <= even_pass || odd_pass;
        pair_metric[j] <= odd_wins ? metrics[12*(2*j + 1) +: 12] : metrics[12*(2*j) +: 12];
        pair_slot[j] <= odd_wins ? 3'(2*j + 1) : 3'(2*j);
      end
    end
  end

  always_comb begin
    logic        low_pass;
    logic        high_pass;
    logic [11:0] low_metric;
    logic [11:0] high_metric;
    logic [2:0]  low_slot;
    logic [2:0]  high_slot;
    low_pass = pair_pass[0] || pair_pass[1];
    low_metric = (pair_pass[1] && (!pair_pass[0] || pair_metric[1] < pair_metric[0])) ? pair_metric[1] : pair_metric[0];
    low_slot = (pair_pass[1] && (!pair_pass[0] || pair_metric[1] < pair_metric[0])) ? pair_slot[1] : pair_slot[0];
    high_pass = pair_pass[2] || pair_pass[3];
    high_metric = (pair_pass[3] && (!pair_pass[2] || pair_metric[3] < pair_metric[2])) ? pair_metric[3] : pair_metric[2];
    high_slot = (pair_pass[3] && (!pair_pass[2] || pair_metric[3] < pair_metric[2])) ? pair_slot[3] : pair_slot[2];
    found = low_pass || high_pass;
    chosen = (high_pass && (!low_pass || high_metric < low_metric)) ? high_slot : low_slot;
  end

  // TRACEBACK OF THE CHOSEN PATH
  // Bit k of the word is decoded bit k. Payload bits lie at k up to 134, so the word keeps bits 0 to 139,
  // and bit 0 is held only by the six bottom copies below.
  logic [2:0]   trace_slot;
  logic [2:0]   trace_pending;
  logic         trace_issuing;
  logic [4:0]   trace_remaining;
  logic [139:1] gathered;
  logic [7:0]   trace_byte;

  assign trace_read = state == TRACE && trace_issuing;
  assign trace_byte = decision_read_data[8*trace_slot +: 8];
  assign payload_start = state == TRACE && trace_pending[2] && trace_remaining == 5'd1;

  // PAYLOAD PASS
  logic [6:0]  payload_index;       // K - 1 - degree
  logic        payload_write;
  logic [15:0] payload_row;         // payload bits 8r to 8r + 7
  logic [7:0]  payload_lane;        // payload bit 8r + c of the row
  logic [5:0]  payload_shift;
  logic [5:0]  gathered_bottom;

  assign payload_index = information_size[6:0] + ~walker_degree[6:0];
  assign payload_write = walker_taken && walker_degree >= 8'd24;

  always_ff @(posedge clk) begin
    if (reset) begin
      payload_row <= '0;
      payload_lane <= '0;
    end else begin
      for (int r = 0; r < 16; r++) begin
        payload_row[r] <= payload_write && payload_index[6:3] == 4'(r);
      end
      for (int c = 0; c < 8; c++) begin
        payload_lane[c] <= payload_index[2:0] == 3'(c);
      end
    end
  end

  // The shift and the word's bottom bit are kept six times, so that none of them drives more than 24
  // sinks: each shift copy moves 23 bits of the word and its bottom copy, and each bottom copy feeds at
  // most 22 payload bits.
  for (genvar g = 0; g < 6; g++) begin : g_bottom
    (* keep *) logic shift;
    (* keep *) logic bottom;

    always_ff @(posedge clk) begin
      if (reset) begin
        shift <= 1'b0;
        bottom <= 1'b0;
      end else begin
        shift <= walker_taken;
        if (state == TRACE && trace_pending[2]) begin
          bottom <= trace_byte[0];
        end else if (shift) begin
          bottom <= gathered[1];
        end
      end
    end

    assign payload_shift[g] = shift;
    assign gathered_bottom[g] = bottom;
  end

  // CANDIDATE SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      current <= '0;
      trace_slot <= '0;
      trace_pending <= '0;
      trace_issuing <= 1'b0;
      trace_word <= '0;
      trace_remaining <= '0;
      gathered <= '0;
      done <= 1'b0;
      pass <= 1'b0;
      candidate <= '0;
      payload <= '0;
      cycles <= '0;
    end else begin
      done <= 1'b0;
      trace_pending <= {trace_pending[1:0], trace_read};
      case (state)
        IDLE: begin
          if (start) begin
            state <= SELECT;
            current <= '0;
            pass <= 1'b0;
            candidate <= '0;
          end
        end
        SELECT: begin
          if (candidate_usable[current]) begin
            state <= PARAMETERS;
          end else if (current == 2'd3) begin
            state <= FINISH;
          end else begin
            current <= current + 2'd1;
          end
        end
        PARAMETERS: begin
          state <= BUILD;
        end
        BUILD: begin
          if (build_done) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (drained) begin
            state <= VERDICT;
          end
        end
        VERDICT: begin
          state <= CHOOSE;
          cycles <= cycle_count;
        end
        CHOOSE: begin
          if (found) begin
            state <= TRACE;
            pass <= 1'b1;
            candidate <= current;
            trace_slot <= chosen;
            trace_issuing <= 1'b1;
            trace_word <= words_written - 5'd1;
            trace_remaining <= words_written;
          end else if (current == 2'd3) begin
            state <= FINISH;
          end else begin
            state <= SELECT;
            current <= current + 2'd1;
          end
        end
        TRACE: begin
          if (trace_issuing) begin
            if (trace_word == 5'd0) begin
              trace_issuing <= 1'b0;
            end else begin
              trace_word <= trace_word - 5'd1;
            end
          end
          if (trace_pending[2]) begin
            gathered <= {gathered[134:1], gathered_bottom[5], trace_byte[4:1]};
            trace_slot <= trace_byte[7:5];
            trace_remaining <= trace_remaining - 5'd1;
            if (trace_remaining == 5'd1) begin
              state <= PAYLOAD;
              payload <= '0;
            end
          end
        end
        PAYLOAD: begin
          if (walker_stopped) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase

      for (int i = 1; i < 139; i++) begin
        if (payload_shift[(i - 1) / 23]) begin
          gathered[i] <= gathered[i + 1];
        end
      end
      for (int i = 0; i < 128; i++) begin
        if (payload_row[i / 8] && payload_lane[i % 8]) begin
          payload[i] <= gathered_bottom[i / 22];
        end
      end
    end
  end

endmodule
