{
  "top": "gossamer_lbt",
  "files": [
    "rtl/sram_re_bank.sv",
    "rtl/sram_llr.sv",
    "rtl/regfile_decision.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/gold_sequence.sv",
    "rtl/re_ingress.sv",
    "rtl/dmrs_lane.sv",
    "rtl/re_buffer.sv",
    "rtl/demapper.sv",
    "rtl/polar_code_params.sv",
    "rtl/polar_reliability_rom.sv",
    "rtl/polar_frozen_builder.sv",
    "rtl/polar_pe.sv",
    "rtl/polar_node_engine.sv",
    "rtl/polar_survivor_sort.sv",
    "rtl/polar_path_list.sv",
    "rtl/polar_interleaver_rom.sv",
    "rtl/polar_crc_column_rom.sv",
    "rtl/polar_crc_walker.sv",
    "rtl/polar_sequencer.sv",
    "rtl/polar_decoder.sv",
    "rtl/rb_mapper.sv",
    "rtl/ahb_regs.sv",
    "rtl/cdc_config.sv",
    "rtl/cdc_status.sv",
    "rtl/core_control.sv",
    "rtl/gossamer_lbt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9042, "target_ns": 0.9042},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "gossamer_lbt_tb",
    "files": ["tb/gossamer_lbt_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=basic", "+test=phases", "+test=back_to_back", "+test=worst_decode",
                 "+test=crc_fail_guard", "+test=saturation_threshold_rate", "+test=framing_registers", "+test=workload",
                 "+test=reset_core", "+test=reset_fabric", "+test=powerup", "+test=stalls +seed=7"]
  },
  "spec": "doc/specification.rst",
  "model": "model/gossamer_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_decode_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["thesis on low-power differential coherent preamble detection"]}
}
