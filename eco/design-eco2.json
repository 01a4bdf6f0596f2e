{
  "top": "tusker_cge",
  "files": [
    "build/eco2/src/rtl/fit_entries.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/synchronizer.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/sram_512x32.sv",
    "build/eco2/src/rtl/tile_loader.sv",
    "build/eco2/src/rtl/sram_bist.sv",
    "build/eco2/src/rtl/tile_buffer.sv",
    "build/eco2/src/rtl/caliper_table.sv",
    "build/eco2/src/rtl/caliper_sequencer.sv",
    "build/eco2/src/rtl/sampler.sv",
    "build/eco2/src/rtl/profile.sv",
    "build/eco2/src/rtl/edge_locator.sv",
    "build/eco2/src/rtl/fit_multiplier.sv",
    "build/eco2/src/rtl/fit_divider.sv",
    "build/eco2/src/rtl/fit_microcode.sv",
    "build/eco2/src/rtl/fit_moments.sv",
    "build/eco2/src/rtl/fit_store.sv",
    "build/eco2/src/rtl/fit_core.sv",
    "build/eco2/src/rtl/fit_engine.sv",
    "build/eco2/src/rtl/control.sv",
    "build/eco2/src/rtl/ring_node.sv",
    "build/eco2/src/rtl/tusker_cge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tusker_cge_tb",
    "files": [
      "build/eco2/src/tb/tusker_cge_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
    ],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +case=build/eco2/src/tests/cases/workload.hex",
      "+test=limits +case=build/eco2/src/tests/cases/limits.hex",
      "+test=geometry +case=build/eco2/src/tests/cases/geometry.hex",
      "+test=profile +case=build/eco2/src/tests/cases/profile.hex",
      "+test=singular +case=build/eco2/src/tests/cases/singular.hex",
      "+test=forwarding +case=build/eco2/src/tests/cases/registers.hex",
      "+test=stream_errors +case=build/eco2/src/tests/cases/singular.hex +seed=3 +ring_phase_ns=5.3",
      "+test=busy +case=build/eco2/src/tests/cases/singular.hex +seed=4 +ring_phase_ns=17.3",
      "+test=engine_reset +case=build/eco2/src/tests/cases/singular.hex +seed=5 +ring_phase_ns=11.9 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=ring_reset +case=build/eco2/src/tests/cases/singular.hex +seed=6 +ring_phase_ns=29.3 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_lengths +case=build/eco2/src/tests/cases/singular.hex +seed=7 +ring_phase_ns=7.7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=stalls +case=build/eco2/src/tests/cases/geometry.hex +gaps=25 +request_stalls=30 +backpressure=40 +dma_latency=3 +seed=8 +ring_phase_ns=23.1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/tusker.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_caliper_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
