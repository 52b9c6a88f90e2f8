{
  "top": "vpa",
  "files": [
    "rtl/vpa_pkg.sv",
    "rtl/vpa_clock_gate.sv",
    "rtl/vpa_reset_sync.sv",
    "rtl/vpa_sram_256x64.sv",
    "rtl/vpa_sram_64x64.sv",
    "rtl/vpa_sram_256x32.sv",
    "rtl/vpa_sram_256x48.sv",
    "rtl/vpa_west_port.sv",
    "rtl/vpa_address_generator.sv",
    "rtl/vpa_sequencer.sv",
    "rtl/vpa_crossbar.sv",
    "rtl/vpa_multiplier.sv",
    "rtl/vpa_lane.sv",
    "rtl/vpa_motion_unit.sv",
    "rtl/vpa_comparator.sv",
    "rtl/vpa_east_port.sv",
    "rtl/vpa_memory_compare.sv",
    "rtl/vpa_memory_test.sv",
    "rtl/vpa.sv"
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
      "tb/vpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=ops",
      "+test=accum",
      "+test=random",
      "+test=search",
      "+test=backpressure +ready=dips +seed=1",
      "+test=backpressure +ready=stops +seed=2",
      "+test=memory_release +ready=toggle +valid=gaps +seed=3",
      "+test=order",
      "+test=malformed",
      "+test=reset",
      "+test=reset +mode=test",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vpa_model.py",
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
    ],
    "settings": {
      "CORE_UTILIZATION": 0.65,
      "CORE_WIDTH": 1636.8,
      "CORE_HEIGHT": 1088.64,
      "ARRAY_MACRO_GAP": 60,
      "SPARE_KEEPOUT": [
        700,
        336,
        1100,
        636,
        90,
        508,
        450,
        589
      ],
      "PLACE_DENSITY": 0.85,
      "STRIP_DENSITY": 30,
      "WEST_COLUMN_DENSITY": 65,
      "MAX_UTILIZATION": 0.75,
      "CLOCK_DELAY_MACROS": 1,
      "CTS_MACRO_PASSES": 0,
      "CTS_GATE_SPLIT": 200,
      "SETUP_BAR": 0.2,
      "CTS_COPY_BALANCE": 1,
      "CTS_LEAF_BALANCE": 1,
      "CLOCK_ECO_PASSES": 2
    }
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
