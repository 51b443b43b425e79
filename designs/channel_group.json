{
  "top": "channel_group",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/bist_compare.sv",
    "rtl/capture_unit.sv",
    "rtl/seed_buffer.sv",
    "rtl/delay_generator.sv",
    "rtl/read_scheduler.sv",
    "rtl/channel_sum.sv",
    "rtl/channel_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "channel_group_tb",
    "files": [
      "tb/machias_bf_tb_pkg.sv",
      "tb/channel_group_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/group"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lines",
      "+test=ports",
      "+test=capture_errors",
      "+test=reset",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=mbist",
      "+test=mbist_fault +fault=u_mem1 +fault_index=1 +fault_address=300 +fault_bit=17 +fault_value=1",
      "+test=mbist_fault +fault=u_mem2 +fault_index=2 +fault_address=37 +fault_bit=60 +fault_value=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/machias_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/channel_group/config.mk",
    "sdc": [
      "sdc/channel_group_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_angle_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
