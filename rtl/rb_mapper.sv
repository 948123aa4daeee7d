// RB mask from the DCI's available-RB-set field or from the DMRS outcome bits.
module rb_mapper (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         use_dci,
  input  logic [127:0] payload,
  input  logic [6:0]   cfg_avail_pos,
  input  logic [3:0]   outcome,
  input  logic [31:0]  cfg_set_start,
  input  logic [31:0]  cfg_set_end,
  output logic         done,
  output logic [216:0] mask
);

  localparam int RB_COUNT = 217;

  logic [130:0] payload_extended;
  logic [3:0]   dci_available;
  logic [3:0]   dci_available_held;
  logic [3:0]   available;
  logic         mapping;
  logic [9:0]   runs;            // second run valid, last, first; first run valid, last, first
  logic [1:0]   first_low;
  logic [1:0]   first_high;
  logic [1:0]   second_low;
  logic [1:0]   second_high;
  logic         first_valid;
  logic         second_valid;
  logic [1:0]   run_valid;
  logic [7:0]   low [2];         // first and last RB of each run
  logic [7:0]   high [2];

  // PAYLOAD BITS

  // Bits past a(127) read as 0, like the payload above A.
  assign payload_extended = {3'b000, payload};

  // The four bits from a(pos) on, by a right shift in seven steps of 64 down
  // to 1, so that the four picks share one shifter.
  logic [130:0] shifted [8];

  always_comb begin
    shifted[0] = payload_extended;
    for (int k = 6; k >= 0; k--) begin
      shifted[7 - k] = cfg_avail_pos[k] ? (shifted[6 - k] >> (1 << k)) : shifted[6 - k];
    end
    dci_available = shifted[7][3:0];
  end

  // The payload is steady from the cycle before start, so its four bits are
  // picked a cycle early to keep the barrel select out of the first stage.
  always_ff @(posedge clk) begin
    if (reset) begin
      dci_available_held <= '0;
    end else begin
      dci_available_held <= dci_available;
    end
  end

  assign available = use_dci ? dci_available_held : outcome;

  // STAGE 1: AVAILABLE SETS AS AT MOST TWO RUNS

  // Sets in increasing order make each run of available sets, with the guard
  // bands inside it, one interval of RBs. Four sets give at most two runs.
  always_comb begin
    case (available)
      4'b0000: runs = {1'b0, 2'd0, 2'd0, 1'b0, 2'd0, 2'd0};
      4'b0001: runs = {1'b0, 2'd0, 2'd0, 1'b1, 2'd0, 2'd0};
      4'b0010: runs = {1'b0, 2'd0, 2'd0, 1'b1, 2'd1, 2'd1};
      4'b0011: runs = {1'b0, 2'd0, 2'd0, 1'b1, 2'd1, 2'd0};
      4'b0100: runs = {1'b0, 2'd0, 2'd0, 1'b1, 2'd2, 2'd2};
      4'b0101: runs = {1'b1, 2'd2, 2'd2, 1'b1, 2'd0, 2'd0};
      4'b0110: runs = {1'b0, 2'd0, 2'd0, 1'b1, 2'd2, 2'd1};
      4'b0111: runs = {1'b0, 2'd0, 2'd0, 1'b1, 2'd2, 2'd0};
      4'b1000: runs = {1'b0, 2'd0, 2'd0, 1'b1, 2'd3, 2'd3};
      4'b1001: runs = {1'b1, 2'd3, 2'd3, 1'b1, 2'd0, 2'd0};
      4'b1010: runs = {1'b1, 2'd3, 2'd3, 1'b1, 2'd1, 2'd1};
      4'b1011: runs = {1'b1, 2'd3, 2'd3, 1'b1, 2'd1, 2'd0};
      4'b1100: runs = {1'b0, 2'd0, 2'd0, 1'b1, 2'd3, 2'd2};
      4'b1101: runs = {1'b1, 2'd3, 2'd2, 1'b1, 2'd0, 2'd0};
      4'b1110: runs = {1'b0, 2'd0, 2'd0, 1'b1, 2'd3, 2'd1};
      default: runs = {1'b0, 2'd0, 2'd0, 1'b1, 2'd3, 2'd0};
    endcase
  end

  assign first_low    = runs[1:0];
  assign first_high   = runs[3:2];
  assign first_valid  = runs[4];
  assign second_low   = runs[6:5];
  assign second_high  = runs[8:7];
  assign second_valid = runs[9];

  always_ff @(posedge clk) begin
    if (reset) begin
      run_valid <= '0;
      low[0]    <= '0;
      high[0]   <= '0;
      low[1]    <= '0;
      high[1]   <= '0;
    end else begin
      if (start) begin
        run_valid <= {second_valid, first_valid};
        low[0]    <= cfg_set_start[8*first_low +: 8];
        high[0]   <= cfg_set_end[8*first_high +: 8];
        low[1]    <= cfg_set_start[8*second_low +: 8];
        high[1]   <= cfg_set_end[8*second_high +: 8];
      end
    end
  end

  // STAGE 2: MASK
  // RB r = 16h + l is in a run [low, high] when row h lies strictly inside the
  // run's rows, or is its first row and l >= the low nibble, or its last row
  // and l <= the high nibble, or both. The 14 row terms and 16 column terms of
  // each run are shared by all 217 bits.
  // The mask is not registered here: the runs hold until the next start, and
  // core_control's mask_rb register takes the mask in the cycle of done.
  logic [13:0] row_inside [2];
  logic [13:0] row_first [2];
  logic [13:0] row_last [2];
  logic [13:0] row_single [2];
  logic [15:0] column_from [2];
  logic [15:0] column_to [2];
  logic [15:0] column_between [2];

  always_comb begin
    for (int run = 0; run < 2; run++) begin
      for (int h = 0; h < 14; h++) begin
        row_inside[run][h] = run_valid[run] && 4'(h) > low[run][7:4] && 4'(h) < high[run][7:4];
        row_first[run][h]  = run_valid[run] && 4'(h) == low[run][7:4] && 4'(h) < high[run][7:4];
        row_last[run][h]   = run_valid[run] && 4'(h) > low[run][7:4] && 4'(h) == high[run][7:4];
        row_single[run][h] = run_valid[run] && 4'(h) == low[run][7:4] && 4'(h) == high[run][7:4];
      end
      for (int l = 0; l < 16; l++) begin
        column_from[run][l]    = 4'(l) >= low[run][3:0];
        column_to[run][l]      = 4'(l) <= high[run][3:0];
        column_between[run][l] = column_from[run][l] && column_to[run][l];
      end
    end
    for (int rb = 0; rb < RB_COUNT; rb++) begin
      mask[rb] = 1'b0;
      for (int run = 0; run < 2; run++) begin
        mask[rb] = mask[rb] || row_inside[run][rb / 16]
                || (row_first[run][rb / 16] && column_from[run][rb % 16])
                || (row_last[run][rb / 16] && column_to[run][rb % 16])
                || (row_single[run][rb / 16] && column_between[run][rb % 16]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mapping <= 1'b0;
      done <= 1'b0;
    end else begin
      mapping <= start;
      done <= mapping;
    end
  end

endmodule
