// Four-state reset check: no control output of gossamer_lbt is unknown once reset has acted.
`timescale 1ns/1ps
module reset_xcheck_tb;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         re_valid = 1'b0;
  logic         re_first = 1'b0;
  logic         re_last = 1'b0;
  logic [127:0] re_data = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  wire          re_ready;
  wire          mask_outcome_valid;
  wire [3:0]    mask_outcome;
  wire          mask_valid;
  wire          mask_from_dci;
  wire [216:0]  mask_rb;
  wire          dci_valid;
  wire [1:0]    dci_candidate;
  wire [127:0]  dci_payload;
  wire          ahb_hreadyout;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hresp;
  wire [7:0]    scan_out;

  integer       cycle;
  integer       errors = 0;
  integer       reset_cycles;
  integer       run_cycles;
  logic         control_unknown;
  logic         data_unknown;

  gossamer_lbt dut (.*);

  always #0.4521 core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;

  // CONTROL OUTPUTS
  task automatic check_outputs(input string phase);
    // One call per signal: Icarus reports a concatenation of known wires as unknown.
    control_unknown = $isunknown(re_ready) || $isunknown(mask_outcome_valid) || $isunknown(mask_valid)
                   || $isunknown(dci_valid) || $isunknown(ahb_hreadyout) || $isunknown(ahb_hresp);
    data_unknown = $isunknown(mask_outcome) || $isunknown(mask_from_dci) || $isunknown(mask_rb)
                || $isunknown(dci_candidate) || $isunknown(dci_payload) || $isunknown(ahb_hrdata) || $isunknown(scan_out);
    if (control_unknown) begin
      errors = errors + 1;
      if (errors < 10) begin
        $display("xcheck: unknown control output %s at %0t: re_ready=%b mask_outcome_valid=%b mask_valid=%b dci_valid=%b hreadyout=%b hresp=%b",
                 phase, $time, re_ready, mask_outcome_valid, mask_valid, dci_valid, ahb_hreadyout, ahb_hresp);
      end
    end
    if (data_unknown) begin
      errors = errors + 1;
      if (errors < 10) begin
        $display("xcheck: unknown data output %s at %0t: outcome=%b from_dci=%b candidate=%b hrdata=%h scan_out=%b", phase, $time,
                 mask_outcome, mask_from_dci, dci_candidate, ahb_hrdata, scan_out);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("run_cycles=%d", run_cycles)) begin
      run_cycles = 2000;
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 8;
    end

    // Both resets held from power-up; a bad run passes reset_cycles=0.
    if (reset_cycles > 0) begin
      repeat (reset_cycles) @(posedge fab_clk);
      @(negedge core_clk);
      check_outputs("in reset");
      core_rst_n = 1'b1;
      @(negedge fab_clk);
      fab_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      fab_rst_n = 1'b1;
    end

    for (cycle = 0; cycle < run_cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_outputs("after reset");
    end

    if (errors == 0) begin
      $display("xcheck: PASS, no unknown output in %0d cycles after reset", run_cycles);
    end else begin
      $display("xcheck: FAIL, %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
