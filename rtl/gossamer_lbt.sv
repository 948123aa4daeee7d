// Gossamer-LBT, the LBT outcome detector of one NR-U carrier.
module gossamer_lbt #(
  parameter int PE_PER_PATH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         re_valid,
  output logic         re_ready,
  input  logic         re_first,
  input  logic         re_last,
  input  logic [127:0] re_data,
  output logic         mask_outcome_valid,
  output logic [3:0]   mask_outcome,
  output logic         mask_valid,
  output logic         mask_from_dci,
  output logic [216:0] mask_rb,
  output logic         dci_valid,
  output logic [1:0]   dci_candidate,
  output logic [127:0] dci_payload,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets and clocks
  // Copies of the core reset: one per group of units and one per clock-gate enable
  localparam int RESET_CONTROL  = 0;   // core_control, rb_mapper and the core side of the crossings
  localparam int RESET_FRONT    = 1;   // re_ingress and re_buffer
  localparam int RESET_LANE0    = 2;   // dmrs_lane 0 to 3
  localparam int RESET_DEMAPPER = 6;
  localparam int RESET_DECODER  = 7;
  localparam int RESET_GATE0    = 8;   // clock-gate enables: lanes 0 to 3, then the decoder
  localparam int RESET_COPIES   = 13;
  logic [RESET_COPIES-1:0] reset_copy;
  logic         fab_reset;
  logic [3:0]   lane_clock_enable;
  logic [3:0]   lane_clk;
  logic         decoder_clock_enable;
  logic         decoder_clk;

  // Configuration
  logic [2:0]   cfg_re_shift;
  logic [4:0]   cfg_llr_shift;
  logic [7:0]   cfg_alpha;
  logic [3:0]   cfg_bundles;
  logic [3:0]   cfg_symbol;
  logic [15:0]  cfg_dmrs_id;
  logic [15:0]  cfg_scramble_id;
  logic [15:0]  cfg_scramble_rnti;
  logic [15:0]  cfg_dci_rnti;
  logic [7:0]   cfg_dci_size;
  logic [6:0]   cfg_avail_pos;
  logic [31:0]  cfg_candidates;
  logic [31:0]  cfg_first_rb;
  logic [31:0]  cfg_set_start;
  logic [31:0]  cfg_set_end;
  logic [4:0]   cfg_slot;

  // Crossings
  logic [235:0] config_word;
  logic         commit;
  logic         commit_refused;
  logic         commit_busy;
  logic         may_adopt;
  logic         adopted;
  logic         status_idle;
  logic         result_take;
  logic [348:0] result_word;
  logic         result_offer;
  logic         result_dci_valid;
  logic [1:0]   result_candidate;
  logic         result_framing_error;
  logic [15:0]  result_cycles;
  logic [127:0] result_payload;

  // Ingress
  logic         admit;
  logic         beat_valid;
  logic         beat_pilot;
  logic         beat_last;
  logic         beat_first;
  logic [39:0]  beat_i;
  logic [39:0]  beat_q;
  logic         framing_error;
  logic         symbol_end;

  // Lanes
  logic         lane_start;
  logic [3:0]   lane_ready;
  logic [3:0]   lane_outcome_valid;
  logic [3:0]   lane_outcome;
  logic [95:0]  lane_metric;
  logic [95:0]  lane_energy;
  logic [3:0]   lane_saturated;
  logic [67:0]  bundle_sum_i;
  logic [67:0]  bundle_sum_q;
  logic [2:0]   bundle_select;

  // Demapper and decoder
  logic         demapper_start;
  logic         demapper_done;
  logic [3:0]   candidate_usable;
  logic         re_read_enable;
  logic [2:0]   re_read_bundle;
  logic [5:0]   re_read_index;
  logic [79:0]  re_read_data;
  logic         llr_read_enable;
  logic [5:0]   llr_read_address;
  logic [255:0] llr_read_data;
  logic         decoder_start;
  logic         decoder_done;
  logic         decoder_pass;
  logic [1:0]   decoder_candidate;
  logic [127:0] decoder_payload;
  logic [15:0]  decoder_cycles;

  // Mask
  logic         mapper_start;
  logic         mapper_use_dci;
  logic         mapper_done;
  logic [216:0] mapper_mask;

  // RESETS AND CLOCK GATES

  reset_sync #(
    .COPIES    (RESET_COPIES)
  ) u_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (reset_copy)
  );

  // HRESETn is released synchronously to fab_clk, so it drives the fabric flops directly.
  assign fab_reset = !fab_rst_n;

  clock_gate u_lane_gate0 (
    .clk         (core_clk),
    .enable      (lane_clock_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[0])
  );

  clock_gate u_lane_gate1 (
    .clk         (core_clk),
    .enable      (lane_clock_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[1])
  );

  clock_gate u_lane_gate2 (
    .clk         (core_clk),
    .enable      (lane_clock_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[2])
  );

  clock_gate u_lane_gate3 (
    .clk         (core_clk),
    .enable      (lane_clock_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (lane_clk[3])
  );

  clock_gate u_decoder_gate (
    .clk         (core_clk),
    .enable      (decoder_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (decoder_clk)
  );

  // Scan chains are stitched in the flow.
  assign scan_out = 8'd0;

  // FABRIC

  ahb_regs u_ahb_regs (
    .clk            (fab_clk),
    .reset          (fab_reset),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .config_word    (config_word),
    .commit         (commit),
    .commit_refused (commit_refused),
    .commit_busy    (commit_busy),
    .result_take    (result_take),
    .result_word    (result_word)
  );

  // CROSSINGS

  cdc_config u_cdc_config (
    .fab_clk           (fab_clk),
    .fab_reset         (fab_reset),
    .commit            (commit),
    .config_word       (config_word),
    .commit_refused    (commit_refused),
    .commit_busy       (commit_busy),
    .core_clk          (core_clk),
    .core_reset        (reset_copy[RESET_CONTROL]),
    .may_adopt         (may_adopt),
    .adopted           (adopted),
    .cfg_re_shift      (cfg_re_shift),
    .cfg_llr_shift     (cfg_llr_shift),
    .cfg_alpha         (cfg_alpha),
    .cfg_bundles       (cfg_bundles),
    .cfg_symbol        (cfg_symbol),
    .cfg_dmrs_id       (cfg_dmrs_id),
    .cfg_scramble_id   (cfg_scramble_id),
    .cfg_scramble_rnti (cfg_scramble_rnti),
    .cfg_dci_rnti      (cfg_dci_rnti),
    .cfg_dci_size      (cfg_dci_size),
    .cfg_avail_pos     (cfg_avail_pos),
    .cfg_candidates    (cfg_candidates),
    .cfg_first_rb      (cfg_first_rb),
    .cfg_set_start     (cfg_set_start),
    .cfg_set_end       (cfg_set_end),
    .cfg_slot          (cfg_slot)
  );

  cdc_status u_cdc_status (
    .core_clk            (core_clk),
    .core_reset          (reset_copy[RESET_CONTROL]),
    .offer               (result_offer),
    .offer_outcome       (mask_outcome),
    .offer_from_dci      (mask_from_dci),
    .offer_dci_valid     (result_dci_valid),
    .offer_candidate     (result_candidate),
    .offer_saturated     (lane_saturated),
    .offer_framing_error (result_framing_error),
    .offer_cycles        (result_cycles),
    .offer_metric        (lane_metric),
    .offer_energy        (lane_energy),
    .offer_payload       (result_payload),
    .idle                (status_idle),
    .fab_clk             (fab_clk),
    .fab_reset           (fab_reset),
    .take                (result_take),
    .result_word         (result_word)
  );

  // CORE DATAPATH

  re_ingress u_ingress (
    .clk           (core_clk),
    .reset         (reset_copy[RESET_FRONT]),
    .re_valid      (re_valid),
    .re_first      (re_first),
    .re_last       (re_last),
    .re_data       (re_data),
    .admit         (admit),
    .cfg_re_shift  (cfg_re_shift),
    .cfg_bundles   (cfg_bundles),
    .re_ready      (re_ready),
    .beat_valid    (beat_valid),
    .beat_pilot    (beat_pilot),
    .beat_last     (beat_last),
    .beat_first    (beat_first),
    .beat_i        (beat_i),
    .beat_q        (beat_q),
    .framing_error (framing_error),
    .symbol_end    (symbol_end)
  );

  dmrs_lane u_lane0 (
    .clk           (lane_clk[0]),
    .reset         (reset_copy[RESET_LANE0]),
    .start         (lane_start),
    .cfg_slot      (cfg_slot),
    .cfg_symbol    (cfg_symbol),
    .cfg_dmrs_id   (cfg_dmrs_id),
    .cfg_first_rb  (cfg_first_rb[7:0]),
    .cfg_alpha     (cfg_alpha),
    .beat_valid    (beat_valid),
    .beat_pilot    (beat_pilot),
    .beat_last     (beat_last),
    .beat_i        (beat_i[9:0]),
    .beat_q        (beat_q[9:0]),
    .bundle_select (bundle_select),
    .ready         (lane_ready[0]),
    .outcome_valid (lane_outcome_valid[0]),
    .outcome       (lane_outcome[0]),
    .metric        (lane_metric[23:0]),
    .energy        (lane_energy[23:0]),
    .saturated     (lane_saturated[0]),
    .bundle_sum_i  (bundle_sum_i[16:0]),
    .bundle_sum_q  (bundle_sum_q[16:0])
  );

  dmrs_lane u_lane1 (
    .clk           (lane_clk[1]),
    .reset         (reset_copy[RESET_LANE0 + 1]),
    .start         (lane_start),
    .cfg_slot      (cfg_slot),
    .cfg_symbol    (cfg_symbol),
    .cfg_dmrs_id   (cfg_dmrs_id),
    .cfg_first_rb  (cfg_first_rb[15:8]),
    .cfg_alpha     (cfg_alpha),
    .beat_valid    (beat_valid),
    .beat_pilot    (beat_pilot),
    .beat_last     (beat_last),
    .beat_i        (beat_i[19:10]),
    .beat_q        (beat_q[19:10]),
    .bundle_select (bundle_select),
    .ready         (lane_ready[1]),
    .outcome_valid (lane_outcome_valid[1]),
    .outcome       (lane_outcome[1]),
    .metric        (lane_metric[47:24]),
    .energy        (lane_energy[47:24]),
    .saturated     (lane_saturated[1]),
    .bundle_sum_i  (bundle_sum_i[33:17]),
    .bundle_sum_q  (bundle_sum_q[33:17])
  );

  dmrs_lane u_lane2 (
    .clk           (lane_clk[2]),
    .reset         (reset_copy[RESET_LANE0 + 2]),
    .start         (lane_start),
    .cfg_slot      (cfg_slot),
    .cfg_symbol    (cfg_symbol),
    .cfg_dmrs_id   (cfg_dmrs_id),
    .cfg_first_rb  (cfg_first_rb[23:16]),
    .cfg_alpha     (cfg_alpha),
    .beat_valid    (beat_valid),
    .beat_pilot    (beat_pilot),
    .beat_last     (beat_last),
    .beat_i        (beat_i[29:20]),
    .beat_q        (beat_q[29:20]),
    .bundle_select (bundle_select),
    .ready         (lane_ready[2]),
    .outcome_valid (lane_outcome_valid[2]),
    .outcome       (lane_outcome[2]),
    .metric        (lane_metric[71:48]),
    .energy        (lane_energy[71:48]),
    .saturated     (lane_saturated[2]),
    .bundle_sum_i  (bundle_sum_i[50:34]),
    .bundle_sum_q  (bundle_sum_q[50:34])
  );

  dmrs_lane u_lane3 (
    .clk           (lane_clk[3]),
    .reset         (reset_copy[RESET_LANE0 + 3]),
    .start         (lane_start),
    .cfg_slot      (cfg_slot),
    .cfg_symbol    (cfg_symbol),
    .cfg_dmrs_id   (cfg_dmrs_id),
    .cfg_first_rb  (cfg_first_rb[31:24]),
    .cfg_alpha     (cfg_alpha),
    .beat_valid    (beat_valid),
    .beat_pilot    (beat_pilot),
    .beat_last     (beat_last),
    .beat_i        (beat_i[39:30]),
    .beat_q        (beat_q[39:30]),
    .bundle_select (bundle_select),
    .ready         (lane_ready[3]),
    .outcome_valid (lane_outcome_valid[3]),
    .outcome       (lane_outcome[3]),
    .metric        (lane_metric[95:72]),
    .energy        (lane_energy[95:72]),
    .saturated     (lane_saturated[3]),
    .bundle_sum_i  (bundle_sum_i[67:51]),
    .bundle_sum_q  (bundle_sum_q[67:51])
  );

  re_buffer u_re_buffer (
    .clk         (core_clk),
    .reset       (reset_copy[RESET_FRONT]),
    .beat_valid  (beat_valid),
    .beat_pilot  (beat_pilot),
    .beat_first  (beat_first),
    .beat_i      (beat_i),
    .beat_q      (beat_q),
    .read_enable (re_read_enable),
    .read_bundle (re_read_bundle),
    .read_index  (re_read_index),
    .read_data   (re_read_data)
  );

  demapper u_demapper (
    .clk               (core_clk),
    .reset             (reset_copy[RESET_DEMAPPER]),
    .start             (demapper_start),
    .cfg_llr_shift     (cfg_llr_shift),
    .cfg_scramble_id   (cfg_scramble_id),
    .cfg_scramble_rnti (cfg_scramble_rnti),
    .cfg_dci_size      (cfg_dci_size),
    .cfg_candidates    (cfg_candidates),
    .cfg_bundles       (cfg_bundles),
    .bundle_sum_i      (bundle_sum_i),
    .bundle_sum_q      (bundle_sum_q),
    .re_data_in        (re_read_data),
    .llr_read_enable   (llr_read_enable),
    .llr_read_address  (llr_read_address),
    .done              (demapper_done),
    .candidate_usable  (candidate_usable),
    .bundle_select     (bundle_select),
    .re_read_enable    (re_read_enable),
    .re_read_bundle    (re_read_bundle),
    .re_read_index     (re_read_index),
    .llr_read_data     (llr_read_data)
  );

  polar_decoder #(
    .PE_PER_PATH (PE_PER_PATH)
  ) u_polar_decoder (
    .clk              (decoder_clk),
    .reset            (reset_copy[RESET_DECODER]),
    .start            (decoder_start),
    .cfg_dci_size     (cfg_dci_size),
    .cfg_dci_rnti     (cfg_dci_rnti),
    .cfg_candidates   (cfg_candidates),
    .candidate_usable (candidate_usable),
    .llr_read_data    (llr_read_data),
    .llr_read_enable  (llr_read_enable),
    .llr_read_address (llr_read_address),
    .done             (decoder_done),
    .pass             (decoder_pass),
    .candidate        (decoder_candidate),
    .payload          (decoder_payload),
    .cycles           (decoder_cycles)
  );

  rb_mapper u_rb_mapper (
    .clk           (core_clk),
    .reset         (reset_copy[RESET_CONTROL]),
    .start         (mapper_start),
    .use_dci       (mapper_use_dci),
    .payload       (decoder_payload),
    .cfg_avail_pos (cfg_avail_pos),
    .outcome       (mask_outcome),
    .cfg_set_start (cfg_set_start),
    .cfg_set_end   (cfg_set_end),
    .done          (mapper_done),
    .mask          (mapper_mask)
  );

  // SEQUENCER AND OUTPUT REGISTERS

  core_control u_core_control (
    .clk                  (core_clk),
    .reset                (reset_copy[RESET_CONTROL]),
    .gate_reset           (reset_copy[RESET_GATE0 +: 5]),
    .may_adopt            (may_adopt),
    .adopted              (adopted),
    .status_idle          (status_idle),
    .lane_start           (lane_start),
    .lane_clock_enable    (lane_clock_enable),
    .lane_ready           (lane_ready),
    .lane_outcome_valid   (lane_outcome_valid),
    .lane_outcome         (lane_outcome),
    .admit                (admit),
    .symbol_end           (symbol_end),
    .framing_error        (framing_error),
    .demapper_start       (demapper_start),
    .demapper_done        (demapper_done),
    .candidate_usable     (candidate_usable),
    .decoder_start        (decoder_start),
    .decoder_clock_enable (decoder_clock_enable),
    .decoder_done         (decoder_done),
    .decoder_pass         (decoder_pass),
    .decoder_candidate    (decoder_candidate),
    .decoder_payload      (decoder_payload),
    .decoder_cycles       (decoder_cycles),
    .mapper_start         (mapper_start),
    .mapper_use_dci       (mapper_use_dci),
    .mapper_done          (mapper_done),
    .mapper_mask          (mapper_mask),
    .mask_outcome_valid   (mask_outcome_valid),
    .mask_outcome         (mask_outcome),
    .mask_valid           (mask_valid),
    .mask_from_dci        (mask_from_dci),
    .mask_rb              (mask_rb),
    .dci_valid            (dci_valid),
    .dci_candidate        (dci_candidate),
    .dci_payload          (dci_payload),
    .result_offer         (result_offer),
    .result_dci_valid     (result_dci_valid),
    .result_candidate     (result_candidate),
    .result_framing_error (result_framing_error),
    .result_cycles        (result_cycles),
    .result_payload       (result_payload)
  );

endmodule
