// Runs the frozen-set builder over a list of codes and prints each build's cycles and information positions.
module builder_harness;

  `include "codes.svh"

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        start = 1'b0;
  logic [3:0]  code_log;
  logic [7:0]  information_size;
  logic [9:0]  coded_size;
  logic        puncturing;
  logic        shortening;
  logic        write;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        read;
  logic [5:0]  read_address;
  logic [63:0] read_data;
  logic        done;

  polar_frozen_builder u_builder (
    .clk              (clk),
    .reset            (reset),
    .start            (start),
    .code_log         (code_log),
    .information_size (information_size),
    .coded_size       (coded_size),
    .puncturing       (puncturing),
    .shortening       (shortening),
    .write            (write),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_mask       (write_mask),
    .read             (read),
    .read_address     (read_address),
    .read_data        (read_data),
    .done             (done)
  );

  always #1 clk = ~clk;

  // DECISION REGISTER FILE
  // Requests are registered and so is the read word, as in the decoder: three cycles from request to data.
  logic [63:0] file [64];
  logic        request_write;
  logic [5:0]  request_write_address;
  logic [63:0] request_write_data;
  logic [63:0] request_write_mask;
  logic [5:0]  request_read_address;
  logic [63:0] file_word;

  always_ff @(posedge clk) begin
    request_write <= write;
    request_write_address <= write_address;
    request_write_data <= write_data;
    request_write_mask <= write_mask;
    request_read_address <= read_address;
    if (request_write) begin
      file[request_write_address] <= (file[request_write_address] & ~request_write_mask)
                                   | (request_write_data & request_write_mask);
    end
    file_word <= file[request_read_address];
    read_data <= file_word;
  end

  // CODES
  int cycles;

  initial begin
    repeat (3) @(posedge clk);
    reset = 1'b0;
    for (int c = 0; c < CODES; c++) begin
      code_log = 4'(CODE_LIST[c][0]);
      information_size = 8'(CODE_LIST[c][1]);
      coded_size = 10'(CODE_LIST[c][2]);
      puncturing = CODE_LIST[c][3] != 0;
      shortening = CODE_LIST[c][4] != 0;
      @(negedge clk);
      start = 1'b1;
      cycles = 1;
      @(negedge clk);
      start = 1'b0;
      while (!done) begin
        @(negedge clk);
        cycles++;
      end
      repeat (3) @(negedge clk);
      $write("BUILD %0d %0d %0d %0d :", CODE_LIST[c][0], CODE_LIST[c][1], CODE_LIST[c][2], cycles + 1);
      for (int i = 0; i < CODE_LIST[c][1]; i++) begin
        $write(" %0d", file[32 + i / 7][9 * (i % 7) +: 9]);
      end
      $write("\n");
    end
    $finish;
  end

endmodule
