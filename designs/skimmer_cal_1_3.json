{
  "top": "skimmer_cal",
  "files": [
    "build/release_1_3/src/rtl/skimmer_pkg.sv",
    "build/release_1_3/src/rtl/common/async_fifo.sv",
    "build/release_1_3/src/rtl/common/capture_ram.sv",
    "build/release_1_3/src/rtl/common/clock_gate.sv",
    "build/release_1_3/src/rtl/common/clock_mux.sv",
    "build/release_1_3/src/rtl/common/feedback_ram.sv",
    "build/release_1_3/src/rtl/common/matrix_regfile.sv",
    "build/release_1_3/src/rtl/common/snapshot_ram.sv",
    "build/release_1_3/src/rtl/common/sync_2ff.sv",
    "build/release_1_3/src/rtl/chain_group/capture_buffer.sv",
    "build/release_1_3/src/rtl/chain_group/capture_control.sv",
    "build/release_1_3/src/rtl/chain_group/chain_group.sv",
    "build/release_1_3/src/rtl/chain_group/coefficient_registers.sv",
    "build/release_1_3/src/rtl/chain_group/coefficient_update.sv",
    "build/release_1_3/src/rtl/chain_group/complex_mac_lane.sv",
    "build/release_1_3/src/rtl/chain_group/decorrelation_control.sv",
    "build/release_1_3/src/rtl/chain_group/error_queue.sv",
    "build/release_1_3/src/rtl/chain_group/gradient_accumulators.sv",
    "build/release_1_3/src/rtl/chain_group/lane_operand_select.sv",
    "build/release_1_3/src/rtl/chain_group/partial_sum_output.sv",
    "build/release_1_3/src/rtl/chain_group/pass_sequencer.sv",
    "build/release_1_3/src/rtl/chain_group/publish_control.sv",
    "build/release_1_3/src/rtl/chain_group/tap_register.sv",
    "build/release_1_3/src/rtl/skimmer_cal/cal_apb_bridge.sv",
    "build/release_1_3/src/rtl/skimmer_cal/cal_capture_control.sv",
    "build/release_1_3/src/rtl/skimmer_cal/cal_coef_streamer.sv",
    "build/release_1_3/src/rtl/skimmer_cal/cal_error_tree.sv",
    "build/release_1_3/src/rtl/skimmer_cal/cal_feedback_capture.sv",
    "build/release_1_3/src/rtl/skimmer_cal/cal_feedback_store.sv",
    "build/release_1_3/src/rtl/skimmer_cal/cal_pass_through.sv",
    "build/release_1_3/src/rtl/skimmer_cal/cal_registers.sv",
    "build/release_1_3/src/rtl/skimmer_cal/cal_reset_control.sv",
    "build/release_1_3/src/rtl/skimmer_cal/cal_saturate.sv",
    "build/release_1_3/src/rtl/skimmer_cal/cal_sequencer.sv",
    "build/release_1_3/src/rtl/skimmer_cal/skimmer_cal.sv"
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
    },
    {
      "port": "fb_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skimmer_cal_tb",
    "files": [
      "build/release_1_3/src/tb/cal_reference_pkg.sv",
      "build/release_1_3/src/tb/coef_monitor.sv",
      "build/release_1_3/src/tb/pass_through_checker.sv",
      "build/release_1_3/src/tb/skimmer_cal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +load_pclk_ns=1",
      "+test=registers +seed=2 +load_pclk_ns=1",
      "+test=phase +fb_phase_ps=0 +seed=6 +load_pclk_ns=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/skimmer_model.py",
  "macros": [
    "chain_group",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/skimmer_cal/config.mk",
    "sdc": [
      "constraints/skimmer_cal_func.sdc"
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
