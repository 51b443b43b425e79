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
    "top": "machias_bf_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_64x64.sv",
      "rtl/broadcast_stage.sv",
      "rtl/pixel_sum.sv",
      "rtl/line_buffer.sv",
      "rtl/motion_estimator.sv",
      "rtl/compound_accumulator.sv",
      "rtl/frame_output.sv",
      "rtl/compound_path.sv",
      "rtl/ahb_slave.sv",
      "rtl/register_file.sv",
      "rtl/mbist_controller.sv",
      "rtl/sequencer.sv",
      "rtl/machias_bf.sv",
      "tb/machias_bf_tb_pkg.sv",
      "tb/machias_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/frames",
      "tests/cases/capture",
      "tests/cases/late_beats",
      "tests/cases/single",
      "tests/cases/signed_seeds"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=capture_errors",
      "+test=seed_change",
      "+test=mbist",
      "+test=mbist_fault +fault=u_group2.u_mem1 +fault_index=9 +fault_address=300 +fault_bit=17 +fault_value=1",
      "+test=mbist_fault +fault=u_seed_mem +fault_index=18 +fault_address=37 +fault_bit=60 +fault_value=0",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_min +seed=1",
      "+test=arbiter",
      "+test=reset_min +seed=2"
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
