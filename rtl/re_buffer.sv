// Data RE store of one symbol in two SRAM banks, bundles alternating between them.
module re_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        beat_valid,
  input  logic        beat_pilot,
  input  logic        beat_first,
  input  logic [39:0] beat_i,
  input  logic [39:0] beat_q,
  input  logic        read_enable,
  input  logic [2:0]  read_bundle,
  input  logic [5:0]  read_index,
  output logic [79:0] read_data
);

  // WRITE ADDRESS
  // Bank b holds its bundles back to back, bundle j at 54 * (j div 2). The
  // address of the next data beat is kept ready, so the beat tags only select
  // it or restart it.
  logic       data_beat;
  logic [5:0] position;               // data RE within the bundle, of the next data beat
  logic       odd;                    // bundle mod 2
  logic [7:0] base;                   // 54 * (bundle div 2)
  logic [7:0] write_address;          // base + position
  logic       beat_odd;
  logic [7:0] beat_address;

  assign data_beat = beat_valid && !beat_pilot;
  assign beat_odd = !beat_first && odd;
  assign beat_address = beat_first ? 8'd0 : write_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
      odd <= 1'b0;
      base <= '0;
      write_address <= '0;
    end else if (data_beat) begin
      if (beat_first) begin
        position <= 6'd1;
        odd <= 1'b0;
        base <= '0;
        write_address <= 8'd1;
      end else if (position == 6'd53) begin
        position <= '0;
        odd <= !odd;
        base <= odd ? base + 8'd54 : base;
        write_address <= odd ? base + 8'd54 : base;
      end else begin
        position <= position + 1'b1;
        write_address <= write_address + 1'b1;
      end
    end
  end

  // READ ADDRESS
  logic [7:0] read_base;

  always_comb begin
    case (read_bundle[2:1])
      2'd0:    read_base = 8'd0;
      2'd1:    read_base = 8'd54;
      2'd2:    read_base = 8'd108;
      default: read_base = 8'd162;
    endcase
  end

  // BANK REQUESTS
  logic         enable0;
  logic         enable1;
  logic         write;
  logic [7:0]   address;
  logic [79:0]  write_word;
  logic [127:0] bank_data0;
  logic [127:0] bank_data1;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable0 <= 1'b0;
      enable1 <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_word <= '0;
    end else if (data_beat) begin
      enable0 <= !beat_odd;
      enable1 <= beat_odd;
      write <= 1'b1;
      address <= beat_address;
      for (int s = 0; s < 4; s++) begin
        write_word[20*s +: 20] <= {beat_q[10*s +: 10], beat_i[10*s +: 10]};
      end
    end else begin
      enable0 <= read_enable && !read_bundle[0];
      enable1 <= read_enable && read_bundle[0];
      write <= 1'b0;
      address <= read_base + {2'b00, read_index};
    end
  end

  sram_re_bank u_bank0 (
    .clk        (clk),
    .enable     (enable0),
    .write      (write),
    .address    (address),
    .write_data ({48'd0, write_word}),
    .read_data  (bank_data0)
  );

  sram_re_bank u_bank1 (
    .clk        (clk),
    .enable     (enable1),
    .write      (write),
    .address    (address),
    .write_data ({48'd0, write_word}),
    .read_data  (bank_data1)
  );

  // READ DATA
  logic        read0;
  logic        read1;
  logic        last_bank;
  logic [79:0] read_word0;
  logic [79:0] read_word1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read0 <= 1'b0;
      read1 <= 1'b0;
      last_bank <= 1'b0;
      read_word0 <= '0;
      read_word1 <= '0;
    end else begin
      read0 <= enable0 && !write;
      read1 <= enable1 && !write;
      if (read0) begin
        read_word0 <= bank_data0[79:0];
        last_bank <= 1'b0;
      end
      if (read1) begin
        read_word1 <= bank_data1[79:0];
        last_bank <= 1'b1;
      end
    end
  end

  assign read_data = last_bank ? read_word1 : read_word0;

endmodule
