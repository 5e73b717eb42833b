{
  "top": "are_top",
  "files": [
    "build/eco2/src/rtl/are_clock_gate.sv",
    "build/eco2/src/rtl/are_sync.sv",
    "build/eco2/src/rtl/are_reset_sync.sv",
    "build/eco2/src/rtl/are_fp_lane.sv",
    "build/eco2/src/rtl/are_quad_select.sv",
    "build/eco2/src/rtl/are_combiner.sv",
    "build/eco2/src/rtl/are_slot_order.sv",
    "build/eco2/src/rtl/are_tracker.sv",
    "build/eco2/src/rtl/are_ingress.sv",
    "build/eco2/src/rtl/are_sram_in.sv",
    "build/eco2/src/rtl/are_sram_out.sv",
    "build/eco2/src/rtl/are_egress.sv",
    "build/eco2/src/rtl/are_passthru.sv",
    "build/eco2/src/rtl/are_regs.sv",
    "build/eco2/src/rtl/are_cdc_config.sv",
    "build/eco2/src/rtl/are_cdc_status.sv",
    "build/eco2/src/rtl/are_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco2/src/tb/are_fp32_pkg.sv",
      "build/eco2/src/tb/are_bench_pkg.sv",
      "build/eco2/src/tb/are_steps_pkg.sv",
      "build/eco2/src/tb/are_tests_pkg.sv",
      "build/eco2/src/tb/are_child_link.sv",
      "build/eco2/src/tb/are_parent_port.sv",
      "build/eco2/src/tb/are_ahb_master.sv",
      "build/eco2/src/tb/are_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=random +seed=1 +period_ns=1.0",
      "+test=fpcases +period_ns=1.0",
      "+test=timeout +period_ns=1.0",
      "+test=protocol +period_ns=1.0",
      "+test=resets +period_ns=1.0",
      "+test=resets_random +verilator+rand+reset+2 +verilator+seed+1 +period_ns=1.0",
      "+test=registers +period_ns=1.0",
      "+test=sharing +period_ns=1.0",
      "+test=crossing +fabric_ratio=7 +period_ns=1.0",
      "+test=saturate +period_ns=1.0",
      "+test=timeout_one +period_ns=1.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/tracker.py",
  "macros": [
    "fakeram7_256x256",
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
