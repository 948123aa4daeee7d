// Scan shift through every chain of the stitched gossamer_lbt netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;                  // pattern bits beyond the longest chain

  logic             core_clk = 1'b0;
  logic             fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 core_clk = ~core_clk;
  always #5 fab_clk = ~fab_clk;

  gossamer_lbt dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .re_valid      (1'b0),
    .re_ready      (),
    .re_first      (1'b0),
    .re_last       (1'b0),
    .re_data       (128'd0),
    .mask_outcome_valid (),
    .mask_outcome  (),
    .mask_valid    (),
    .mask_from_dci (),
    .mask_rb       (),
    .dci_valid     (),
    .dci_candidate (),
    .dci_payload   (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN TABLE
  // One line a chain after a comment line: index, length in flops, 1 if the chain inverts.
  int  length [CHAINS];
  bit  invert [CHAINS];
  int  longest;

  initial begin
    string path;
    string comment;
    int    table_file;
    int    index;
    int    flops;
    int    odd;
    bit    seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan-shift: FAIL, no +chains= table given");
      $fatal(1);
    end
    table_file = $fopen(path, "r");
    if (table_file == 0) begin
      $display("scan-shift: FAIL, cannot open %s", path);
      $fatal(1);
    end
    void'($fgets(comment, table_file));
    while ($fscanf(table_file, "%d %d %d", index, flops, odd) == 3) begin
      if (index < 0 || index >= CHAINS || flops < 1) begin
        $display("scan-shift: FAIL, bad table line %0d %0d %0d", index, flops, odd);
        $fatal(1);
      end
      length[index] = flops;
      invert[index] = odd[0];
      seen[index] = 1'b1;
    end
    $fclose(table_file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) begin
        $display("scan-shift: FAIL, chain %0d missing from %s", c, path);
        $fatal(1);
      end
      longest = (length[c] > longest) ? length[c] : longest;
    end
  end

  // SHIFT
  // The pattern starts 0011 0101 and goes on from a 16-bit LFSR, so a chain one
  // flop too long or too short shows as mismatches. scan_in changes on the falling
  // edge, and scan_out is sampled there before the change.
  bit pattern [];
  int mismatches [CHAINS];
  int compared [CHAINS];

  initial begin
    logic [15:0] lfsr;
    int          cycles;
    int          failing;
    logic        expected;

    #1;
    pattern = new[longest + MARGIN];
    lfsr = 16'hace1;
    foreach (pattern[k]) begin
      if (k < 8) begin
        pattern[k] = 8'b0011_0101 >> (7 - k);
      end else begin
        pattern[k] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end

    cycles = pattern.size() + longest;
    for (int m = 0; m < cycles; m++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (m >= length[c] && m - length[c] < pattern.size()) begin
          expected = pattern[m - length[c]] ^ invert[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
          end
        end
      end
      scan_in <= (m < pattern.size()) ? {CHAINS{pattern[m]}} : '0;
    end

    // VERDICT
    failing = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches", c, length[c],
               invert[c] ? "inverting" : "true", compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] != pattern.size()) begin
        failing++;
      end
    end
    if (failing != 0) begin
      $display("scan-shift: FAIL, %0d of %0d chains show mismatches", failing, CHAINS);
      $fatal(1);
    end
    $display("scan-shift: PASS, %0d chains of up to %0d flops shifted %0d bits each", CHAINS, longest, pattern.size());
    $finish;
  end

endmodule
