{
  "top": "are_top",
  "files": [
    "build/sram128/src/rtl/are_clock_gate.sv",
    "build/sram128/src/rtl/are_sync.sv",
    "build/sram128/src/rtl/are_reset_sync.sv",
    "build/sram128/src/rtl/are_fp_lane.sv",
    "build/sram128/src/rtl/are_quad_select.sv",
    "build/sram128/src/rtl/are_combiner.sv",
    "build/sram128/src/rtl/are_slot_order.sv",
    "build/sram128/src/rtl/are_tracker.sv",
    "build/sram128/src/rtl/are_ingress.sv",
    "build/sram128/src/rtl/are_sram_in.sv",
    "build/sram128/src/rtl/are_sram_out.sv",
    "build/sram128/src/rtl/are_egress.sv",
    "build/sram128/src/rtl/are_passthru.sv",
    "build/sram128/src/rtl/are_regs.sv",
    "build/sram128/src/rtl/are_cdc_config.sv",
    "build/sram128/src/rtl/are_cdc_status.sv",
    "build/sram128/src/rtl/are_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "are_tb",
    "files": [
      "build/sram128/src/tb/are_fp32_pkg.sv",
      "build/sram128/src/tb/are_bench_pkg.sv",
      "build/sram128/src/tb/are_steps_pkg.sv",
      "build/sram128/src/tb/are_tests_pkg.sv",
      "build/sram128/src/tb/are_child_link.sv",
      "build/sram128/src/tb/are_parent_port.sv",
      "build/sram128/src/tb/are_ahb_master.sv",
      "build/sram128/src/tb/are_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fpcases",
      "+test=timeout",
      "+test=protocol",
      "+test=resets",
      "+test=resets_random +verilator+rand+reset+2 +verilator+seed+1",
      "+test=registers",
      "+test=sharing",
      "+test=crossing +fabric_ratio=4",
      "+test=saturate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/sram128/src/model/tracker.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_excess_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
