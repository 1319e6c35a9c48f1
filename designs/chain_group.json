{
  "top": "chain_group",
  "files": [
    "rtl/skimmer_pkg.sv",
    "rtl/common/async_fifo.sv",
    "rtl/common/capture_ram.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/feedback_ram.sv",
    "rtl/common/matrix_regfile.sv",
    "rtl/common/snapshot_ram.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/chain_group/capture_buffer.sv",
    "rtl/chain_group/capture_control.sv",
    "rtl/chain_group/chain_group.sv",
    "rtl/chain_group/coefficient_registers.sv",
    "rtl/chain_group/coefficient_update.sv",
    "rtl/chain_group/complex_mac_lane.sv",
    "rtl/chain_group/decorrelation_control.sv",
    "rtl/chain_group/error_queue.sv",
    "rtl/chain_group/gradient_accumulators.sv",
    "rtl/chain_group/lane_operand_select.sv",
    "rtl/chain_group/partial_sum_output.sv",
    "rtl/chain_group/pass_sequencer.sv",
    "rtl/chain_group/publish_control.sv",
    "rtl/chain_group/tap_register.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "smp_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "smp_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "skimmer_cal_tb",
    "files": [
      "rtl/skimmer_cal/cal_apb_bridge.sv",
      "rtl/skimmer_cal/cal_capture_control.sv",
      "rtl/skimmer_cal/cal_coef_streamer.sv",
      "rtl/skimmer_cal/cal_error_tree.sv",
      "rtl/skimmer_cal/cal_feedback_capture.sv",
      "rtl/skimmer_cal/cal_feedback_store.sv",
      "rtl/skimmer_cal/cal_pass_through.sv",
      "rtl/skimmer_cal/cal_registers.sv",
      "rtl/skimmer_cal/cal_reset_control.sv",
      "rtl/skimmer_cal/cal_saturate.sv",
      "rtl/skimmer_cal/cal_sequencer.sv",
      "rtl/skimmer_cal/skimmer_cal.sv",
      "tb/cal_reference_pkg.sv",
      "tb/coef_monitor.sv",
      "tb/pass_through_checker.sv",
      "tb/skimmer_cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload +seed=1 +load_pclk_ns=1",
      "+test=registers +seed=2 +load_pclk_ns=1",
      "+test=phase +fb_phase_ps=0 +seed=6 +load_pclk_ns=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/skimmer_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chain_group/config.mk",
    "sdc": [
      "constraints/chain_group_func.sdc"
    ]
  },
  "goal": {
    "figure": "pass_work",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}