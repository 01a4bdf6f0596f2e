{
  "top": "tusker_cge",
  "files": [
    "rtl/fit_entries.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/tile_loader.sv",
    "rtl/tile_buffer.sv",
    "rtl/caliper_table.sv",
    "rtl/caliper_sequencer.sv",
    "rtl/sampler.sv",
    "rtl/profile.sv",
    "rtl/edge_locator.sv",
    "rtl/fit_multiplier.sv",
    "rtl/fit_divider.sv",
    "rtl/fit_microcode.sv",
    "rtl/fit_moments.sv",
    "rtl/fit_store.sv",
    "rtl/fit_core.sv",
    "rtl/fit_engine.sv",
    "rtl/control.sv",
    "rtl/ring_node.sv",
    "rtl/tusker_cge.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/tusker.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_caliper_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
