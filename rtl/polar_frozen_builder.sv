// Builds a candidate's information set and writes its positions, in increasing order, to the decision register file.
module polar_frozen_builder (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [3:0]  code_log,           // n
  input  logic [7:0]  information_size,   // K
  input  logic [9:0]  coded_size,         // E
  input  logic        puncturing,
  input  logic        shortening,

  output logic        write,
  output logic [5:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,
  output logic        read,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data,
  output logic        done
);

  localparam logic [5:0] LIST_BASE = 6'd32;
  localparam logic [5:0] MASK_BASE = 6'd56;

  localparam logic [159:0] SUBBLOCK_PATTERN = {
    5'd31, 5'd30, 5'd29, 5'd27, 5'd28, 5'd26, 5'd25, 5'd24, 5'd23, 5'd15, 5'd22, 5'd14, 5'd21, 5'd13, 5'd20, 5'd12,
    5'd19, 5'd11, 5'd18, 5'd10, 5'd17, 5'd9, 5'd16, 5'd8, 5'd7, 5'd6, 5'd5, 5'd3, 5'd4, 5'd2, 5'd1, 5'd0
  };

  // Sub-block index of each block of N/32 positions.
  function automatic logic [159:0] inverse_pattern();
    logic [159:0] inverse;
    inverse = '0;
    for (int i = 0; i < 32; i++) begin
      inverse[5*SUBBLOCK_PATTERN[5*i +: 5] +: 5] = 5'(i);
    end
    inverse_pattern = inverse;
  endfunction

  localparam logic [159:0] INVERSE_PATTERN = inverse_pattern();

  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [7:0] byte_used;
    logic [2:0] byte_index;
    logic [7:0] chosen;
    logic [2:0] bit_index;
    for (int j = 0; j < 8; j++) begin
      byte_used[j] = bits[8*j +: 8] != 8'd0;
    end
    byte_index = '0;
    for (int j = 7; j >= 0; j--) begin
      if (byte_used[j]) begin
        byte_index = 3'(j);
      end
    end
    chosen = bits[8*byte_index +: 8];
    bit_index = '0;
    for (int j = 7; j >= 0; j--) begin
      if (chosen[j]) begin
        bit_index = 3'(j);
      end
    end
    lowest_set = {byte_index, bit_index};
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    SCAN,
    DRAIN,
    FETCH,
    WAIT,
    FIND,
    TAKE,
    FLUSH
  } phase_t;

  phase_t      phase;
  logic [8:0]  rank;
  logic [7:0]  found;
  logic [2:0]  counter;

  // PARAMETERS OF THE PRE-FROZEN SET
  // They settle over the eight clearing cycles, long before the scan uses them.
  logic [3:0]  size_log;
  logic [7:0]  wanted;        // K
  logic [9:0]  coded;         // E
  logic        punctured_code;
  logic        shortened_code;
  logic [12:0] code_size;     // N
  logic [12:0] punctured;     // N - E
  logic [12:0] large_rate;    // 3N - 2E
  logic [12:0] small_rate;    // 9N - 4E
  logic        large_case;    // 4E >= 3N
  logic [12:0] threshold;     // T

  always_ff @(posedge clk) begin
    if (reset) begin
      size_log <= 4'd5;
      wanted <= '0;
      coded <= '0;
      punctured_code <= 1'b0;
      shortened_code <= 1'b0;
      code_size <= '0;
      punctured <= '0;
      large_rate <= '0;
      small_rate <= '0;
      large_case <= 1'b0;
      threshold <= '0;
    end else begin
      if (start) begin
        size_log <= code_log;
        wanted <= information_size;
        coded <= coded_size;
        punctured_code <= puncturing;
        shortened_code <= shortening;
      end
      code_size <= 13'd1 << size_log;
      punctured <= code_size - {3'b000, coded};
      large_rate <= 3 * code_size - 2 * {3'b000, coded};
      small_rate <= 9 * code_size - 4 * {3'b000, coded};
      large_case <= 4 * {3'b000, coded} >= 3 * code_size;
      threshold <= large_case ? ((large_rate + 13'd3) >> 2) : ((small_rate + 13'd15) >> 4);
    end
  end

  // SCAN: ROM, SUB-BLOCK, TEST
  logic [8:0] rom_position;
  logic       valid1, valid2;
  logic [8:0] position1, position2, position3;
  logic       inside2;
  logic [4:0] subblock2;
  logic [8:0] offset2;
  logic       information3;
  logic [3:0] block_log;

  polar_reliability_rom u_rom (
    .rank     (rank),
    .position (rom_position)
  );

  assign block_log = size_log - 4'd5;

  always_ff @(posedge clk) begin
    logic [4:0]  block;
    logic [12:0] interleaved;
    logic        excluded;
    if (reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      position1 <= '0;
      position2 <= '0;
      position3 <= '0;
      inside2 <= 1'b0;
      subblock2 <= '0;
      offset2 <= '0;
      information3 <= 1'b0;
    end else begin
      valid1 <= phase == SCAN;
      position1 <= rom_position;

      block = 5'(position1 >> block_log);
      valid2 <= valid1;
      position2 <= position1;
      inside2 <= {4'd0, position1} < code_size;
      subblock2 <= INVERSE_PATTERN[5*block +: 5];
      offset2 <= position1 & 9'((10'd1 << block_log) - 10'd1);

      interleaved = ({8'd0, subblock2} << block_log) | {4'd0, offset2};
      excluded = (punctured_code && (interleaved < punctured || {4'd0, position2} < threshold))
              || (shortened_code && interleaved >= {3'b000, coded});
      position3 <= position2;
      information3 <= valid2 && inside2 && !excluded;
    end
  end

  // LIST: POSITIONS IN INCREASING ORDER, ONE IN TWO CYCLES
  logic [63:0] mask_word;
  logic [2:0]  mask_index;
  logic [62:0] pack;
  logic [2:0]  packed_count;
  logic [4:0]  list_index;
  logic        pack_full;
  logic [5:0]  lowest;
  logic        any_left;
  logic [2:0]  last_mask_word;
  assign last_mask_word = (size_log > 4'd6) ? 3'((10'd1 << (size_log - 4'd6)) - 10'd1) : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      rank <= '0;
      found <= '0;
      counter <= '0;
      mask_word <= '0;
      lowest <= '0;
      any_left <= 1'b0;
      mask_index <= '0;
      pack <= '0;
      packed_count <= '0;
      list_index <= '0;
      pack_full <= 1'b0;
    end else begin
      pack_full <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= CLEAR;
            counter <= '0;
          end
        end
        CLEAR: begin
          counter <= counter + 3'd1;
          if (counter == 3'd7) begin
            phase <= SCAN;
            rank <= '0;
            found <= '0;
          end
        end
        SCAN: begin
          rank <= rank + 9'd1;
          if (rank == 9'd511 || (information3 && found + 8'd1 == wanted)) begin
            phase <= DRAIN;
            counter <= '0;
          end
          if (information3 && found < wanted) begin
            found <= found + 8'd1;
          end
        end
        DRAIN: begin
          counter <= counter + 3'd1;
          if (information3 && found < wanted) begin
            found <= found + 8'd1;
          end
          if (counter == 3'd3) begin
            phase <= FETCH;
            mask_index <= '0;
            packed_count <= '0;
            list_index <= '0;
          end
        end
        FETCH: begin
          phase <= WAIT;
          counter <= '0;
        end
        WAIT: begin
          counter <= counter + 3'd1;
          if (counter == 3'd2) begin
            phase <= FIND;
            mask_word <= read_data;
          end
        end
        FIND: begin
          lowest <= lowest_set(mask_word);
          any_left <= mask_word != 64'd0;
          phase <= TAKE;
        end
        TAKE: begin
          if (any_left) begin
            mask_word[lowest] <= 1'b0;
            for (int j = 0; j < 7; j++) begin
              if (packed_count == 3'(j)) begin
                pack[9*j +: 9] <= {mask_index, lowest};
              end
            end
            phase <= FIND;
            if (packed_count == 3'd6) begin
              packed_count <= '0;
              pack_full <= 1'b1;
            end else begin
              packed_count <= packed_count + 3'd1;
            end
          end else if (mask_index != last_mask_word) begin
            mask_index <= mask_index + 3'd1;
            phase <= FETCH;
          end else begin
            phase <= FLUSH;
          end
        end
        FLUSH: begin
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
      if (pack_full || (phase == FLUSH && packed_count != 3'd0)) begin
        list_index <= list_index + 5'd1;
      end
    end
  end

  // REGISTER FILE REQUESTS
  always_comb begin
    write = 1'b0;
    write_address = MASK_BASE + {3'd0, counter};
    write_data = '0;
    write_mask = '1;
    if (phase == CLEAR) begin
      write = 1'b1;
    end else if ((phase == SCAN || phase == DRAIN) && information3 && found < wanted) begin
      write = 1'b1;
      write_address = MASK_BASE + {3'd0, position3[8:6]};
      write_data = '1;
      write_mask = 64'd1 << position3[5:0];
    end else if (pack_full || (phase == FLUSH && packed_count != 3'd0)) begin
      write = 1'b1;
      write_address = LIST_BASE + {1'b0, list_index};
      write_data = {1'b0, pack};
    end
  end

  assign read = phase == FETCH;
  assign read_address = MASK_BASE + {3'd0, mask_index};
  assign done = phase == FLUSH;

endmodule
