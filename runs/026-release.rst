================
026 Release run
================

The release run of release 1.0: ``make signoff`` in a clean clone of commit ``1fd23ee`` with
an empty build folder, at the pinned 8 layout threads. It rebuilt both levels from
synthesis to GDS (ECO stages included), wrote the partition's views, ran the sign-off
command's whole run at each level with ``--record``, and ran every own check of the target
beside the top's sign-off run. The target fails if any part fails or cannot run.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC, 2026-12-23)
   * - start
     - 18:26:34
   * - partition routed, ECO stage and views
     - 18:31
   * - top routed, ECO stage
     - 18:37
   * - partition's sign-off run
     - 19:01
   * - own checks, beside the top's run
     - about 19:10
   * - top's sign-off run, and the end of ``make signoff``
     - 19:39:08 (1 h 13 min in all)

The layouts are the same as those measured in runs 024 and 025: the top's routed DEF of this
run has the same checksum as that of run 025's attempt 2, and the partition's LEF as the
partition of runs 024 and 025.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS chain_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS skimmer_cal: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every part passed

``--record`` writes each level's figures into ``runs/signoff.csv``, which is committed from
this run; ``record`` is therefore not applicable in the run itself.

Figures of the sign-off runs
============================

.. code-block:: text

   chain_group: synth_cells=41433 die_area_um2=17530 cell_area_um2=8458.3 power_mw=54.819
     setup_slack_ns=0.009582 hold_slack_ns=0.002499 timed_endpoints=46744
     ir: VDD 0.51314 %, VSS 0.49757 % (at most 0.75)
   skimmer_cal: synth_cells=19176 die_area_um2=2.3604e+05 cell_area_um2=6186 power_mw=481.87
     setup_slack_ns=0.014638 hold_slack_ns=0.000575 timed_endpoints=42976 wire_length_um=1.973e+06
     ir: VDD 2.2007 % at u_group2, VSS 2.1711 % at u_feedback_store.g_macro[0] (at most 2.25)
     drc: 3 of 3 items, 484 of the die's 2,418 windows, 2,249 s

Own checks
==========

Every own check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-implementation``
     - 8 of 8 checks pass: flat timing at SS, TT and FF in both modes at both levels (24 items
       each), clocks (9 and 33 items), hold-cell share 2.82% and 2.80%, SLVT share 4.43% and
       1.34%
   * - flat timing, top
     - setup +6.94 ps (func, SS); hold +28.72 / +18.64 / +10.00 ps in func and +8.03 / +6.46 /
       +3.16 ps in shift at SS / TT / FF; hold between the partitions' domains in shift
       +104.59 / +62.87 / +37.33 ps
   * - clocks, top
     - insertion at SS core_clk 553.40 ps, smp_clk 537.45 ps (limit 650); block skew core_clk
       51.62 ps, smp_clk 113.50 ps (limit 120); within a partition 37.55 and 12.13 ps (limit
       60); shift pin pair 2.53 ps (limit 30); shift crossings within +14.89 ps (limit 30)
   * - ``check-routed-chain_group``, ``check-routed-skimmer_cal``
     - setup and hold met in the flow's final report, 0 router violations, at each level
   * - ``check-floorplan-chain_group``
     - 7 of 7: utilization 61.6% (target 62% +- 3), 24 chains, longest 478 flops
   * - ``check-floorplan-skimmer_cal``
     - 7 of 7: channels 5.00 to 8.42 um (limit 12), 16 chains, longest 572 flops (limit 600)
   * - ``scan-shift-chain_group``, ``scan-shift-skimmer_cal``
     - 24 and 208 chains shift through
   * - ``sim-reset-x``, ``sim-reset-x-netlist``
     - 4 and 4 runs pass

Mutation survivors
==================

The ``mutants`` check passes at both levels, and names these survivors, which no bench
test kills; they have no better test yet:

.. code-block:: text

   chain_group:
   survivor 16 (all): rtl/chain_group/decorrelation_control.sv:26: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_decorrelation_control.matrix_write
   survivor 98 (control): rtl/chain_group/error_queue.sv:30: bit 1 of the value after 'drain <= drain - 4'd1;' stuck at 0 in 'drain <= 4'(DRAIN_CYCLES);', in the logic of u_error_queue.drain [...]
   survivor 103 (control): rtl/chain_group/pass_sequencer.sv:210: u_pass_sequencer.pass_done stuck at 1 in 'pass_done && stage_final[LAST_STAGE]', in the logic of u_pass_sequencer.pass_active
   skimmer_cal:
   survivor 10 (all): rtl/chain_group/chain_group.sv:180: u_group5.command_valid stuck at 1 in 'command_valid && command_op == CMD_ABORT', in the logic of u_group5.u_capture_control.abort
   survivor 12 (all): rtl/skimmer_cal/cal_apb_bridge.sv:60: bit 0 of a constant inverted in 'if (apb_rst) begin', in the logic of u_apb_bridge.error_q
   survivor 24 (all): rtl/skimmer_cal/cal_feedback_capture.sv:72: u_feedback_capture.level_prev stuck at 0
   survivor 30 (all): rtl/chain_group/decorrelation_control.sv:26: the value after 'if (reset) begin' stuck at 1, in the logic of u_group3.u_decorrelation_control.matrix_read
   survivor 91 (control): rtl/chain_group/chain_group.sv:177: '!pass_active' stuck at 1 in 'command_valid && command_op == CMD_ARM && !pass_active', in the logic of u_group2.u_capture_control.arm
   survivor 95 (control): rtl/chain_group/pass_sequencer.sv:150: u_group1.u_pass_sequencer.capture_read_high inverted
   survivor 97 (control): rtl/common/sync_2ff.sv:18: u_group4.u_sample_fifo.u_read_reset_sync.first_stage stuck at 0 in 'if (RESET_ENABLE && reset) begin', in the logic of u_group4.u_sample_fifo.u_read_reset_sync.second_stage
   survivor 99 (control): rtl/common/sync_2ff.sv:17: u_group7.u_sample_fifo.u_read_reset_sync.first_stage stuck at 0
   survivor 105 (control): rtl/skimmer_cal/cal_apb_bridge.sv:84: u_apb_bridge.access stuck at 1 as the condition of 'if (core_rst_in_pclk || ack_sync != request_toggle) begin', in the logic of u_apb_bridge.request_data

Hand-off
========

``make handoff`` in the same clone after the run wrote the GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF and SDC of both levels and the read-back of the top's views into
``build/handoff/``; its manifest names commit ``1fd23ee`` (clean).
