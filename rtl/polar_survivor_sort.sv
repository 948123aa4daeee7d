// Ranking of the sixteen path candidates by (metric, 2l + u) in two registered stages.
module polar_survivor_sort (
  input  logic         clk,
  input  logic         reset,
  input  logic         compare,            // candidates valid this cycle
  input  logic         rank,               // comparisons valid this cycle
  input  logic [191:0] metrics,            // candidate i in [12i +: 12]
  input  logic [15:0]  usable,
  output logic [31:0]  selection           // candidate taken by slot r in [4r +: 4]
);

  // COMPARISONS
  logic [15:0] ahead [16];                // ahead[i][j], i < j: candidate i ranks ahead of j

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 16; i++) begin
        ahead[i] <= '0;
      end
    end else if (compare) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = 0; j < 16; j++) begin
          if (i < j) begin
            ahead[i][j] <= usable[i] && (!usable[j] || metrics[12*i +: 12] <= metrics[12*j +: 12]);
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
