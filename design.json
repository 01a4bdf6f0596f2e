{
  "top": "tusker_cge",
  "files": [
    "rtl/fit_entries.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/tile_loader.sv",
    "rtl/sram_bist.sv",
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
    {"port": "clk", "period_ns": 7.40, "target_ns": 7.40},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tusker_cge_tb",
    "files": ["tb/tusker_cge_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload +case=tests/cases/workload.hex",
      "+test=limits +case=tests/cases/limits.hex",
      "+test=geometry +case=tests/cases/geometry.hex",
      "+test=profile +case=tests/cases/profile.hex",
      "+test=singular,edge_sweep +case=tests/cases/singular.hex +edge_case=tests/cases/memtest.hex",
      "+test=forwarding,edge_interrupt +case=tests/cases/registers.hex +edge_case=tests/cases/memtest.hex",
      "+test=stream_errors +case=tests/cases/singular.hex +seed=3 +ring_phase_ns=5.3",
      "+test=busy,edge_busy +case=tests/cases/singular.hex +edge_case=tests/cases/memtest.hex +seed=4 +ring_phase_ns=17.3",
      "+test=engine_reset +case=tests/cases/singular.hex +seed=5 +ring_phase_ns=11.9 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=ring_reset +case=tests/cases/singular.hex +seed=6 +ring_phase_ns=29.3 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_lengths,edge_resets +case=tests/cases/singular.hex +edge_case=tests/cases/memtest.hex +seed=7 +ring_phase_ns=7.7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=stalls +case=tests/cases/geometry.hex +gaps=25 +request_stalls=30 +backpressure=40 +dma_latency=3 +seed=8 +ring_phase_ns=23.1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tusker.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_caliper_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
