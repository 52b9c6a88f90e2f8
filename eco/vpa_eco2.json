{
  "top": "vpa",
  "files": [
    "build/eco/eco2/tree/rtl/vpa_pkg.sv",
    "build/eco/eco2/tree/rtl/vpa_clock_gate.sv",
    "build/eco/eco2/tree/rtl/vpa_reset_sync.sv",
    "build/eco/eco2/tree/rtl/vpa_sram_256x64.sv",
    "build/eco/eco2/tree/rtl/vpa_sram_64x64.sv",
    "build/eco/eco2/tree/rtl/vpa_sram_256x32.sv",
    "build/eco/eco2/tree/rtl/vpa_sram_256x48.sv",
    "build/eco/eco2/tree/rtl/vpa_west_port.sv",
    "build/eco/eco2/tree/rtl/vpa_address_generator.sv",
    "build/eco/eco2/tree/rtl/vpa_sequencer.sv",
    "build/eco/eco2/tree/rtl/vpa_crossbar.sv",
    "build/eco/eco2/tree/rtl/vpa_multiplier.sv",
    "build/eco/eco2/tree/rtl/vpa_lane.sv",
    "build/eco/eco2/tree/rtl/vpa_motion_unit.sv",
    "build/eco/eco2/tree/rtl/vpa_comparator.sv",
    "build/eco/eco2/tree/rtl/vpa_east_port.sv",
    "build/eco/eco2/tree/rtl/vpa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vpa_tb",
    "files": [
      "build/eco/eco2/tree/tb/vpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/eco2/tree/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=ops +cases=build/eco/eco2/tree/tests/cases",
      "+test=accum +cases=build/eco/eco2/tree/tests/cases",
      "+test=random +cases=build/eco/eco2/tree/tests/cases",
      "+test=search +cases=build/eco/eco2/tree/tests/cases",
      "+test=backpressure +ready=dips +seed=1 +cases=build/eco/eco2/tree/tests/cases",
      "+test=backpressure +ready=stops +seed=2 +cases=build/eco/eco2/tree/tests/cases",
      "+test=backpressure +ready=toggle +valid=gaps +seed=3 +cases=build/eco/eco2/tree/tests/cases",
      "+test=order +cases=build/eco/eco2/tree/tests/cases",
      "+test=malformed +cases=build/eco/eco2/tree/tests/cases",
      "+test=reset +cases=build/eco/eco2/tree/tests/cases",
      "+test=reset +mode=test +cases=build/eco/eco2/tree/tests/cases",
      "+test=workload +cases=build/eco/eco2/tree/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/eco2/tree/model/vpa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Research and Design of the 32-bit Scalar Processor in Video DSP XY-VDSP",
      "Design of a 16-bit Fixed-Point DSP Soft Core"
    ]
  }
}
