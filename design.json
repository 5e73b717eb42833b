{
  "top": "are_top",
  "files": [
    "rtl/are_clock_gate.sv",
    "rtl/are_sync.sv",
    "rtl/are_reset_sync.sv",
    "rtl/are_fp_lane.sv",
    "rtl/are_quad_select.sv",
    "rtl/are_combiner.sv",
    "rtl/are_slot_order.sv",
    "rtl/are_tracker.sv",
    "rtl/are_ingress.sv",
    "rtl/are_sram_in.sv",
    "rtl/are_sram_out.sv",
    "rtl/are_egress.sv",
    "rtl/are_passthru.sv",
    "rtl/are_regs.sv",
    "rtl/are_cdc_config.sv",
    "rtl/are_cdc_status.sv",
    "rtl/are_top.sv"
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
      "tb/are_fp32_pkg.sv",
      "tb/are_bench_pkg.sv",
      "tb/are_steps_pkg.sv",
      "tb/are_tests_pkg.sv",
      "tb/are_child_link.sv",
      "tb/are_parent_port.sv",
      "tb/are_ahb_master.sv",
      "tb/are_tb.sv"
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
      "+test=crossing +fabric_ratio=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tracker.py",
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
