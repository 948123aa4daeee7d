// Walk of the successive-cancellation tree: issues one step a cycle and keeps the macro ports apart.
module polar_sequencer #(
  parameter int PE_PER_PATH = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        go,
  input  logic [3:0]  code_log,           // n
  input  logic [7:0]  information_size,   // K

  // sorted information positions in the register file
  output logic        list_read,
  output logic [4:0]  list_word,
  input  logic [63:0] read_data,

  output logic        issue_valid,
  output logic [2:0]  issue_kind,
  output logic [3:0]  issue_level,
  output logic [5:0]  issue_chunk,
  output logic [1:0]  issue_source,
  output logic [5:0]  issue_read_row,
  output logic        issue_upper,
  output logic        issue_write,
  output logic [5:0]  issue_write_row,
  output logic [3:0]  issue_bottom,
  output logic [3:0]  issue_channel_word,
  output logic        first_frozen,
  output logic        second_frozen,
  output logic        finished
);

  localparam int P = PE_PER_PATH;
  localparam int LOG_P = (P == 4) ? 2 : ((P == 8) ? 3 : 4);
  localparam int FLOP_TOP = LOG_P + 1;
  localparam bit RAM_PARTIALS = P <= 8;

  localparam logic [2:0] KIND_F = 3'd0;
  localparam logic [2:0] KIND_FG = 3'd1;
  localparam logic [2:0] KIND_G = 3'd2;
  localparam logic [2:0] KIND_G0 = 3'd3;
  localparam logic [2:0] KIND_PAIR = 3'd4;
  localparam logic [2:0] KIND_FETCH = 3'd5;
  localparam logic [1:0] SOURCE_CHANNEL = 2'd0;
  localparam logic [1:0] SOURCE_RAM = 2'd1;
  localparam logic [1:0] SOURCE_FLOPS = 2'd2;

  // Rows of levels above FLOP_TOP, highest level first.
  function automatic logic [5:0] row_base(input logic [3:0] level);
    int base;
    base = 0;
    for (int m = 8; m > FLOP_TOP; m--) begin
      if (m > int'(level)) begin
        base = base + (1 << m) / (2 * P);
      end
    end
    row_base = 6'(base);
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ENTER,
    RUN,
    COMPLETE,
    DONE
  } phase_t;

  phase_t      phase;
  logic [2:0]  kind;
  logic [3:0]  level;
  logic [9:0]  position;
  logic [5:0]  step;
  logic [3:0]  bottom;
  logic        leaf0_frozen;
  logic        leaf1_frozen;
  logic [3:0]  release_count;
  logic [3:0]  write_history;
  logic [3:0]  fetch_level;

  // INFORMATION POSITIONS
  logic [62:0] list_buffer [2];
  logic        head_word;
  logic [2:0]  head_entry;
  logic [7:0]  consumed;
  logic [4:0]  next_word;
  logic [2:0]  read_pending;
  logic [2:0]  read_target;
  logic [8:0]  next_info;
  logic [8:0]  second_info;
  logic        next_valid;
  logic        second_valid;

  assign next_info = list_buffer[head_word][9*head_entry +: 9];
  assign second_info = (head_entry == 3'd6) ? list_buffer[!head_word][8:0] : list_buffer[head_word][9*(head_entry + 3'd1) +: 9];
  assign next_valid = consumed < information_size;
  assign second_valid = {1'b0, consumed} + 9'd1 < {1'b0, information_size};

  // NEXT OP WHEN A NODE'S LLRS ARE READY
  // Every information position before the walk's position is used, so the next one lies inside an
  // aligned node exactly when it agrees with the node's start above the node's size.
  logic [3:0] arrive_level;
  logic [9:0] arrive_position;
  logic [9:0] left_span;          // bits at or above the left child's size
  logic [2:0] enter_kind;
  logic [3:0] enter_level;
  logic [9:0] enter_position;
  logic       enter_frozen0;
  logic       enter_frozen1;

  always_comb begin
    arrive_level = (phase == ENTER) ? code_log : level;
    arrive_position = (phase == ENTER) ? 10'd0 : position;
    for (int j = 0; j < 10; j++) begin
      left_span[j] = j + 1 >= int'(arrive_level);
    end
    enter_frozen0 = !(next_valid && {1'b0, next_info} == arrive_position);
    enter_frozen1 = !((next_valid && {1'b0, next_info} == (arrive_position | 10'd1))
                   || (!enter_frozen0 && second_valid && {1'b0, second_info} == (arrive_position | 10'd1)));
    if (arrive_level == 4'd1) begin
      enter_kind = KIND_PAIR;
      enter_level = 4'd0;
      enter_position = arrive_position;
    end else if (!(next_valid && ((({1'b0, next_info} ^ arrive_position) & left_span) == 10'd0))) begin
      enter_kind = KIND_FG;
      enter_level = arrive_level - 4'd1;
      enter_position = arrive_position | (left_span & ~(left_span << 1));
    end else begin
      enter_kind = KIND_F;
      enter_level = arrive_level - 4'd1;
      enter_position = arrive_position;
    end
  end

  // NEXT OP WHEN A RIGHT CHILD IS COMPLETE
  logic       climb_found;
  logic [3:0] climb_level;
  logic [9:0] climb_position;
  logic       climb_skipped;

  always_comb begin
    logic [3:0] from;
    logic [8:0] open_level;       // levels whose node holds the walk as a left child
    logic [9:0] below;            // bits up to the chosen level
    logic [9:0] chosen;
    logic       none_yet;
    from = (kind == KIND_PAIR) ? 4'd1 : level + 4'd1;
    for (int t = 0; t < 9; t++) begin
      open_level[t] = t >= int'(from) && t < int'(code_log) && !position[t];
    end
    none_yet = 1'b1;
    for (int t = 0; t < 10; t++) begin
      below[t] = none_yet;
      if (t < 9 && open_level[t]) begin
        none_yet = 1'b0;
      end
    end
    chosen = '0;
    for (int t = 0; t < 9; t++) begin
      chosen[t] = open_level[t] && below[t];
    end
    climb_found = open_level != 9'd0;
    climb_level = '0;
    for (int t = 1; t < 9; t++) begin
      if (chosen[t]) begin
        climb_level = 4'(t);
      end
    end
    climb_position = (position & ~below) | chosen;
    climb_skipped = !(next_valid && ((({1'b0, next_info} ^ climb_position) & ~below) == 10'd0));
  end

  // STEP OF THE CURRENT OP
  logic [6:0] steps;
  logic [5:0] chunk;
  logic       upper;
  logic [1:0] source;
  logic       to_ram;
  logic       last_step;
  logic       port_free;
  logic [1:0] consume;
  logic [3:0] first_fetch;
  logic       fetching;
  logic [5:0] fetch_row;

  assign steps = (int'(level) >= LOG_P) ? 7'(1 << (level - 4'(LOG_P))) : 7'd1;
  assign upper = steps > 7'd1 && step[0];
  assign chunk = (steps > 7'd1) ? ((step >> 1) + (step[0] ? 6'(steps >> 1) : 6'd0)) : 6'd0;
  assign last_step = {1'b0, step} == steps - 7'd1;
  assign to_ram = (kind == KIND_F || kind == KIND_FG || kind == KIND_G || (RAM_PARTIALS && kind == KIND_G0 && level < 4'd8))
               && int'(level) > FLOP_TOP;

  // Before each pair of g steps, the rows holding B_m of the spine levels in the macros are read.
  assign first_fetch = (int'(bottom) > FLOP_TOP) ? bottom : 4'(FLOP_TOP + 1);
  assign fetching = RAM_PARTIALS && (kind == KIND_G || kind == KIND_G0) && !step[0] && fetch_level < level;
  assign fetch_row = row_base(fetch_level) + ((step >> 1) & 6'((1 << (fetch_level - 4'(LOG_P) - 4'd1)) - 1));

  always_comb begin
    if (kind == KIND_PAIR) begin
      source = SOURCE_FLOPS;
    end else if (level + 4'd1 == code_log) begin
      source = SOURCE_CHANNEL;
    end else if (int'(level) + 1 > FLOP_TOP) begin
      source = SOURCE_RAM;
    end else begin
      source = SOURCE_FLOPS;
    end
  end

  // A read may not meet the write of a step issued four cycles earlier, and an f op waits for its parent rows.
  always_comb begin
    port_free = 1'b1;
    if ((source == SOURCE_RAM || fetching) && write_history[3]) begin
      port_free = 1'b0;
    end
    if (source == SOURCE_RAM && step == 6'd0 && (kind == KIND_F || kind == KIND_FG) && write_history != 4'd0) begin
      port_free = 1'b0;
    end
  end

  assign issue_valid = phase == RUN && release_count == 4'd0 && port_free;
  assign issue_kind = fetching ? KIND_FETCH : kind;
  assign issue_level = fetching ? fetch_level : level;
  assign issue_chunk = chunk;
  assign issue_source = fetching ? SOURCE_RAM : source;
  assign issue_read_row = fetching ? fetch_row : row_base(level + 4'd1) + chunk;
  assign issue_upper = upper;
  assign issue_write = !fetching && to_ram && upper;
  assign issue_write_row = row_base(level) + (step >> 1);
  assign issue_bottom = bottom;
  assign issue_channel_word = 4'((int'(chunk) * P) >> 4);
  assign consume = 2'(!leaf0_frozen) + 2'(!leaf1_frozen);

  // WALK
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      kind <= KIND_F;
      level <= '0;
      position <= '0;
      step <= '0;
      bottom <= '0;
      leaf0_frozen <= 1'b0;
      leaf1_frozen <= 1'b0;
      release_count <= '0;
      write_history <= '0;
      fetch_level <= '0;
      first_frozen <= 1'b0;
      second_frozen <= 1'b0;
    end else begin
      write_history <= {write_history[2:0], issue_valid && issue_write};
      if (release_count != 4'd0) begin
        release_count <= release_count - 4'd1;
      end
      case (phase)
        IDLE: begin
          if (go) begin
            phase <= LOAD;
            bottom <= '0;
          end
        end
        LOAD: begin
          if (read_pending == 3'b000 && next_word == 5'd2) begin
            phase <= ENTER;
          end
        end
        ENTER: begin
          phase <= RUN;
          kind <= enter_kind;
          level <= enter_level;
          position <= enter_position;
          leaf0_frozen <= enter_frozen0;
          leaf1_frozen <= enter_frozen1;
          step <= '0;
        end
        RUN: begin
          if (issue_valid && fetching) begin
            fetch_level <= fetch_level + 4'd1;
          end else if (issue_valid) begin
            if (step[0]) begin
              fetch_level <= first_fetch;
            end
            if (!last_step) begin
              step <= step + 6'd1;
            end else if (kind == KIND_PAIR) begin
              phase <= COMPLETE;
              bottom <= '0;
              first_frozen <= leaf0_frozen;
              second_frozen <= leaf1_frozen;
              // The next op is a g op whose M3 must follow the last survivor copy: 10 cycles after a pair
              // of two information leaves, 6 when only the first is one, 7 when only the second is.
              if (!leaf0_frozen && !leaf1_frozen) begin
                release_count <= 4'd9;
              end else if (!leaf0_frozen) begin
                release_count <= 4'd5;
              end else begin
                release_count <= 4'd6;
              end
            end else if (kind == KIND_G0) begin
              phase <= COMPLETE;
              bottom <= level;
            end else begin
              kind <= enter_kind;
              level <= enter_level;
              position <= enter_position;
              leaf0_frozen <= enter_frozen0;
              leaf1_frozen <= enter_frozen1;
              step <= '0;
            end
          end
        end
        COMPLETE: begin
          if (!climb_found) begin
            phase <= DONE;
          end else begin
            phase <= RUN;
            kind <= climb_skipped ? KIND_G0 : KIND_G;
            level <= climb_level;
            position <= climb_position;
            step <= '0;
            fetch_level <= first_fetch;
          end
        end
        default: begin
          if (go) begin
            phase <= LOAD;
            bottom <= '0;
          end
        end
      endcase
    end
  end

  assign finished = phase == DONE;

  // LIST BUFFER
  logic refill;

  assign refill = phase == RUN && issue_valid && kind == KIND_PAIR && {1'b0, head_entry} + {2'b00, consume} >= 4'd7;
  assign list_read = (phase == LOAD && next_word < 5'd2) || refill;
  assign list_word = next_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      list_buffer[0] <= '0;
      list_buffer[1] <= '0;
      head_word <= 1'b0;
      head_entry <= '0;
      consumed <= '0;
      next_word <= '0;
      read_pending <= '0;
      read_target <= '0;
    end else if (go) begin
      head_word <= 1'b0;
      head_entry <= '0;
      consumed <= '0;
      next_word <= '0;
      read_pending <= '0;
      read_target <= '0;
    end else begin
      read_pending <= {read_pending[1:0], list_read};
      read_target <= {read_target[1:0], (phase == LOAD) ? next_word[0] : head_word};
      if (list_read) begin
        next_word <= next_word + 5'd1;
      end
      if (read_pending[2]) begin
        list_buffer[read_target[2]] <= read_data[62:0];
      end
      if (phase == RUN && issue_valid && kind == KIND_PAIR) begin
        consumed <= consumed + {6'd0, consume};
        if ({1'b0, head_entry} + {2'b00, consume} >= 4'd7) begin
          head_entry <= 3'({1'b0, head_entry} + {2'b00, consume} - 4'd7);
          head_word <= !head_word;
        end else begin
          head_entry <= head_entry + {1'b0, consume};
        end
      end
    end
  end

endmodule
