// Walks the CRC interleaver table: a syndrome column for each decoded bit, then the entries of the payload pass.
module polar_crc_walker (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,              // with the frozen-set build
  input  logic        payload_start,      // second pass, after the traceback
  input  logic [7:0]  information_size,   // K
  input  logic [7:0]  payload_size,       // A
  input  logic [15:0] rnti,
  input  logic        column_taken,       // stage D of an information leaf

  output logic [23:0] start_syndrome,
  output logic [23:0] column,
  output logic [7:0]  degree,             // entry of the second pass
  output logic        taken,              // the entry is kept in the second pass
  output logic        stopped
);

  localparam int DEPTH = 9;
  localparam logic [7:0] TABLE_SIZE = 8'd164;
  localparam logic [23:0] CRC_POLYNOMIAL = 24'hB2B117;

  function automatic logic [23:0] crc_step(input logic [23:0] state, input logic bit_in);
    logic feedback;
    feedback = state[23] ^ bit_in;
    crc_step = {state[22:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 24'd0);
  endfunction

  function automatic logic [23:0] crc_of_ones();
    logic [23:0] state;
    state = '0;
    for (int i = 0; i < 24; i++) begin
      state = crc_step(state, 1'b1);
    end
    crc_of_ones = state;
  endfunction

  localparam logic [23:0] CRC_START = crc_of_ones();

  // START VALUE
  // The register after the 24 leading ones, stepped A times with a zero input, is R D^A mod g.
  logic [23:0] start_value;
  logic [7:0]  step_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_value <= '0;
      step_count <= '0;
    end else if (start) begin
      start_value <= CRC_START;
      step_count <= payload_size;
    end else if (step_count != 8'd0) begin
      start_value <= crc_step(start_value, 1'b0);
      step_count <= step_count - 8'd1;
    end
  end

  assign start_syndrome = start_value ^ {8'd0, rnti};

  // TABLE WALK
  // Address 164 reads 255, which no K keeps, so the walker rests there between passes.
  logic [7:0] address;
  logic       payload_pass;
  logic [7:0] table_degree;
  logic [7:0] entry_degree;
  logic       entry_kept;
  logic       hold;
  logic       push;
  logic [3:0] queue_count;
  logic [3:0] tail;

  polar_interleaver_rom u_interleaver_rom (
    .entry  (address),
    .degree (table_degree)
  );

  assign stopped = address == TABLE_SIZE;
  assign hold = entry_kept && queue_count == 4'(DEPTH) && !column_taken;
  assign push = entry_kept && !payload_pass && !hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      address <= TABLE_SIZE;
      payload_pass <= 1'b0;
      entry_degree <= '0;
      entry_kept <= 1'b0;
    end else if (start) begin
      address <= '0;
      payload_pass <= 1'b0;
      entry_degree <= '0;
      entry_kept <= 1'b0;
    end else if (payload_start) begin
      address <= '0;
      payload_pass <= 1'b1;
    end else if (!hold) begin
      if (!stopped) begin
        address <= address + 8'd1;
      end
      entry_degree <= table_degree;
      entry_kept <= table_degree < information_size;
    end
  end

  assign degree = entry_degree;
  assign taken = payload_pass && entry_kept;

  // QUEUE OF DEGREES, HEAD IN ENTRY 0
  logic [7:0] queue [DEPTH];

  assign tail = queue_count - 4'(column_taken);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      queue_count <= '0;
    end else begin
      queue_count <= tail + 4'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        if (push && tail == 4'(i)) begin
          queue[i] <= entry_degree;
        end else if (column_taken) begin
          queue[i] <= queue[i + 1];
        end
      end
      if (push && tail == 4'(DEPTH - 1)) begin
        queue[DEPTH - 1] <= entry_degree;
      end
    end
  end

  // COLUMN OF THE HEAD
  logic [23:0] head_column;

  polar_crc_column_rom u_column_rom (
    .degree (queue[0]),
    .column (head_column)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      column <= '0;
    end else begin
      column <= head_column;
    end
  end

endmodule
