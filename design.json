{
  "top": "dsr",
  "files": [
    "rtl/dsr_pkg.sv",
    "rtl/dsr_clock_gate.sv",
    "rtl/dsr_sync.sv",
    "rtl/dsr_reset_sync.sv",
    "rtl/dsr_scan_enable.sv",
    "rtl/dsr_sram.sv",
    "rtl/dsr_front_end.sv",
    "rtl/dsr_line_buffer.sv",
    "rtl/dsr_column_load.sv",
    "rtl/dsr_dilate.sv",
    "rtl/dsr_updater.sv",
    "rtl/dsr_tile.sv",
    "rtl/dsr_window_ctrl.sv",
    "rtl/dsr_output.sv",
    "rtl/dsr_ring_node.sv",
    "rtl/dsr_regs.sv",
    "rtl/dsr_cfg_cdc.sv",
    "rtl/dsr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.8125, "target_ns": 7.8125},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dsr_tb",
    "files": ["tb/dsr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=cases",
                 "+test=iterations", "+test=core_reset", "+test=ring_reset", "+test=both_resets",
                 "+test=ring", "+test=update", "+test=front_end", "+test=stalls +seed=3"]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsr_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/dsr_func.sdc"]},
  "goal": {"figure": "bench_dirty_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
