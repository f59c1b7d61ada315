{
  "top": "stack_test",
  "files": [
    "build/stack_test_r10/src/rtl/sync_bit.v",
    "build/stack_test_r10/src/rtl/reset_sync.v",
    "build/stack_test_r10/src/rtl/clock_gate.v",
    "build/stack_test_r10/src/rtl/bank_ram.v",
    "build/stack_test_r10/src/rtl/log_ram.v",
    "build/stack_test_r10/src/rtl/bank_port.v",
    "build/stack_test_r10/src/rtl/request_port.v",
    "build/stack_test_r10/src/rtl/march_engine.v",
    "build/stack_test_r10/src/rtl/log_writer.v",
    "build/stack_test_r10/src/rtl/bist_control.v",
    "build/stack_test_r10/src/rtl/axi_slave.v",
    "build/stack_test_r10/src/rtl/tap_controller.v",
    "build/stack_test_r10/src/rtl/sib.v",
    "build/stack_test_r10/src/rtl/die_access_unit.v",
    "build/stack_test_r10/src/rtl/engine_register.v",
    "build/stack_test_r10/src/rtl/log_read_register.v",
    "build/stack_test_r10/src/rtl/stack_test.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 15.384,
      "target_ns": 15.384
    },
    {
      "port": "tck",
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
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stack_test_tb",
    "files": [
      "build/stack_test_r10/src/tb/stack_test_faults_pkg.sv",
      "build/stack_test_r10/src/tb/stack_test_model.sv",
      "build/stack_test_r10/src/tb/stack_test_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=request",
      "+test=dau,abort_window",
      "+test=bist_tap,abort_ignored",
      "+test=bist_axi,strobes",
      "+test=backgrounds",
      "+test=overflow",
      "+test=reset_core,reset_response",
      "+test=reset_axi,control_reset",
      "+test=reset_tap,reset_update",
      "+test=workload",
      "+test=log_wait",
      "+test=control_timing,abort,abort_meet,abort_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/stack_test_r10/src/tb/stack_test_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/stack_test.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
