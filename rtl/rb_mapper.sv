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
  logic [216:0] covered;

  // PAYLOAD BITS

  // Bits past a(127) read as 0, like the payload above A.
  assign payload_extended = {3'b000, payload};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      dci_available[s] = payload_extended[s + int'(cfg_avail_pos)];
    end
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
      mapping   <= 1'b0;
      run_valid <= '0;
      low[0]    <= '0;
      high[0]   <= '0;
      low[1]    <= '0;
      high[1]   <= '0;
    end else begin
      mapping <= start;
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

  always_comb begin
    for (int rb = 0; rb < RB_COUNT; rb++) begin
      covered[rb] = (run_valid[0] && 8'(rb) >= low[0] && 8'(rb) <= high[0])
                 || (run_valid[1] && 8'(rb) >= low[1] && 8'(rb) <= high[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      mask <= '0;
    end else begin
      done <= mapping;
      if (mapping) begin
        mask <= covered;
      end
    end
  end

endmodule
