// Ranking of the sixteen path candidates by (metric, 2l + u) in two registered stages.
module polar_survivor_sort (
  input  logic         clk,
  input  logic         reset,
  input  logic         compare,            // candidates valid this cycle
  input  logic         rank,               // comparisons valid this cycle
  input  logic [95:0]  base,               // metric of path l keeping its hard decision, [12l +: 12]
  input  logic [95:0]  flipped,            // saturated metric with the other decision
  input  logic [7:0]   hard,               // hard decision of path l
  input  logic [7:0]   usable,
  output logic [31:0]  selection           // candidate 2l + u taken by slot r, [4r +: 4]
);

  // COMPARISONS
  logic [11:0] candidate [16];
  logic [15:0] ahead [16];                 // ahead[i][j], i < j: candidate i ranks before j

  for (genvar l = 0; l < 8; l++) begin : g_candidate
    assign candidate[2*l] = hard[l] ? flipped[12*l +: 12] : base[12*l +: 12];
    assign candidate[2*l + 1] = hard[l] ? base[12*l +: 12] : flipped[12*l +: 12];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 16; i++) begin
        ahead[i] <= '0;
      end
    end else if (compare) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          if (i < j) begin
            ahead[i][j] <= usable[i/2] && (!usable[j/2] || candidate[i] <= candidate[j]);
          end else begin
            ahead[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // RANKS
  logic [3:0] position [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [3:0] count;
      count = '0;
      for (int j = 0; j < 16; j++) begin
        if (j < i) begin
          count = count + 4'(ahead[j][i]);
        end else if (j > i) begin
          count = count + 4'(!ahead[i][j]);
        end
      end
      position[i] = count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      selection <= '0;
    end else if (rank) begin
      for (int r = 0; r < 8; r++) begin
        logic [3:0] chosen;
        chosen = '0;
        for (int i = 0; i < 16; i++) begin
          if (position[i] == 4'(r)) begin
            chosen = chosen | 4'(i);
          end
        end
        selection[4*r +: 4] <= chosen;
      end
    end
  end

endmodule
