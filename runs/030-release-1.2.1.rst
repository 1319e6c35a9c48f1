========================================================================
030 Release 1.2.1: the 1.2 top held against 1.0's top, proofs, ABORT
========================================================================

Release 1.2.1 closes what release 1.2 (run 029) left open, and changes no layout: the
partition ECO, the top, the GDS and the views are 1.2's, file for file (*Release run*). It
changes the top's sign-off configuration, the proofs' set-up, the interface document and the
partition bench.

The top's frozen check
======================

Release 1.2's top is release 1.1's ECO top with the 1.2 partition inside it. Its ``[frozen]``
table compared it with 1.1's top, whose DEF it is byte for byte, so the sign-off had nothing
to compare and refused ("frozen.start is the final layout itself"); run 029 listed that as two
``tool:`` rows. The design that every release starts from is 1.0's routed top, and 1.2's top
differs from it by 1.1's ECO and nothing else. The table now starts there.

``signoff/skimmer_cal_eco_frozen.toml`` holds 1.1's ``[frozen]`` table (start 1.0's routed
DEF, ``keep``, the 64 names under ``except`` and the reason) and 1.1's four goals (at most 198
cells added and 174 removed, none moved, at most 2,376 nets routed again), as they were set
before 1.1's first run. ``skimmer_cal_eco.toml`` (1.1) and ``skimmer_cal_1_2.toml`` (1.2) both
include it, so the two cannot drift. Read back as the sign-off merges its includes, 1.1's
configuration gives the same table before and after the move, and 1.2's ``[frozen]`` and goals
equal 1.1's. The two ``skimmer_cal-1.2`` rows leave ``signoff/pending``.

``check-top-unchanged-1.2`` stays, for what the sign-off does not show: that the top's DEF,
netlist, SPEF and SDC are 1.1's byte for byte and its GDS cells 1.1's but for the partition.
The frozen check would pass any top within 1.1's allowance.

``signoff run --only frozen,goals`` on the working build before the release run, each
configuration with its own ``--out``:

.. code-block:: text

   skimmer_cal-eco:  PASS  frozen  6 of 6 items passed
     goals: cells_added 157 (at most 198), cells_removed 62 (at most 174), cells_moved 0 (at most 0),
       nets_rerouted 647 (at most 2376)
   skimmer_cal-1.2:  PASS  frozen  6 of 6 items passed
     goals: cells_added 157 (at most 198), cells_removed 62 (at most 174), cells_moved 0 (at most 0),
       nets_rerouted 647 (at most 2376)

These are run 028's figures for 1.1 (157 added, 62 removed, 0 moved, 0 resized, 647 nets
routed again). The whole run of ``skimmer_cal-1.2`` in the release run gave the same:
``frozen`` 6 of 6 (placement: 62 changes allowed by ``except``; clock tree: 2), goals 8 of 8
(*Release run*).

Partition proofs decided on their first run
===========================================

The own proof of the synthesized 1.2 partition against its patched RTL left 32 points
undecided in most runs of 300 s, and the CI step tried it up to 30 times (``b16cc43``); the
1.0 partition's proof was tried up to eight times. The undecided points, from the proof's
point list, were ``_3893_[15]`` to ``_3893_[46]``: the upper 32 bits of the register
``g_lane[1].u_lane.sum_imag`` in ``complex_mac_lane``, a sum of several products. In the RTL it
is one expression; in the netlist synthesis has split it into an adder tree of its own shape,
so the prover had to find the matching points inside the cone, and in most runs found them
for the lower bits only.

Synthesis already knows that matching. ``tools/synth.tcl`` now writes its inner stages beside
each netlist (``build/LEVEL/synth/stages``) without changing the netlist (every level's
netlist byte for byte as before), and the proofs of both partitions against their RTL give
them to the prover as hints. The prover uses them only as suggested matching points and
proves each, so a wrong hint cannot make a proof pass. The retry loops and the
``--attempts`` option are gone: every proof runs once.

First runs of the proofs in clean clones, each with an empty build folder (s):

.. list-table::
   :header-rows: 1

   * - Proof
     - Clone 1
     - Clone 2
     - Clone 3
     - Clone 4
     - Release run
     - CI trial
   * - 1.0 partition, synthesized against RTL
     - 28
     - 33
     - 33
     - 33
     - not run
     - 14 (16 and 14 in two later steps)
   * - 1.0 partition, routed against synthesized
     - 6
     - 8
     - 6
     - 7
     - not run
     - 3
   * - 1.2 partition, synthesized against RTL
     - 30
     - 33
     - 32
     - 34
     - 25
     - 18
   * - 1.2 partition, routed against synthesized
     - 8
     - 9
     - 7
     - 12
     - 8
     - 3

Clones 1 to 3 were of a development commit whose synthesis and proof scripts are those of
``1bd0e04``, and clone 4 of ``1bd0e04``; their routed netlists were copied from the working
build of the time, whose files equalled those of the first release run (*What failed on the
way*). Every proof was decided on its first
run. The altered copies, each with one gate swapped, fail with exit 1: the synthesized
partitions' in 203 to 427 s (1.0) and 320 to 424 s (1.2) in clones 1 to 3, the routed ones in
5 to 7 s.

The ABORT window
================

Survivor 98 of 1.2's partition mutants changes the error queue's drain counter after ABORT
(bit 1 of its decrement stuck at 0, so it counts 10, 9, 8, 5, 4, 1, 0 and the window ends
after 7 edges). ``doc/interface.rst`` did not say what happens to error words that reach the
partition in that window, where they meet the next PASS on the error queue. It now says what
the design does (*Commands*, ABORT): the queue is emptied with any word at the ABORT edge,
words at the next 10 edges are dropped without counting as an overflow, also when a PASS taken
in those edges has started a pass, and that pass's first G slot takes the first word after the
10 edges, normally its own ``e[0]`` (about 45 cycles after PASS, the first G slot about 97).
No rule of the specification is broken by it; the design is unchanged.

The partition bench's new run ``abort_pass_errors`` (``+seed=7``) tests it. It cuts a pass
after its fourth partial sum, with words in the queue, sends PASS 1 or 10 edges after the
ABORT edge, and one error word at each edge from 0 to 10 after it (a case each), all eleven at
once, and a word at edge 11. It compares the first 32 partial sums of the new pass with a pass
started while idle (the baseline: a dropped word leaves them equal) and with a pass that gets
the same word at edge 30 (the reference: a word at edge 11 must be taken and give exactly the
reference). It checks the partition against its own baseline and reference passes, not against
the reference model, which the partition bench does not hold.

- It passes on the 1.2 RTL (Verilator and the four-state simulator) and on 1.0's.
- It fails with the window removed ("PASS at edge 1, error word at edge 2: 16 of 32 partial
  sums differ from the baseline"), shortened to 9 cycles (the same at edge 10) and with
  survivor 98 written into a copy of the RTL (at edge 7).
- It joins ``tests/cases/partition_bench_runs.txt`` and the extra bench of
  ``signoff/chain_group_eco.toml``. 1.2's layout was built from the same RTL as before.

In the release run's partition sign-off, ``mutants`` kills survivor 98 with
``chain_group_tb.test=abort_pass_errors,seed=7``: 30 of 30 of the draw and 20 of 20 of the
control draw (one equivalent mutant in each, as the sign-off counts them). The sign-off counts
extra benches outside ``--release``; the design's own bench alone kills 18 of 20 of the control
draw (90%, limit 70%).

Release run
===========

``make signoff`` (release 1.2, the default) in a clean clone of ``1bd0e04`` with an
empty build folder, the locked limits beside it, an empty home folder and nothing else running, at
the pinned 8 layout threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC, 2026-12-25)
   * - start
     - 03:07:53
   * - 1.0 partition routed, its views
     - 03:11:44
   * - 1.0 top routed
     - 03:16:05
   * - 1.1's ECO of the top
     - 03:17:29
   * - 1.2 partition ECO, its views, the 1.2 top
     - 03:21:42
   * - partition's sign-off run: SIGNOFF PASS ``chain_group-eco``, 29 checks, recorded
     - 03:44:59
   * - own checks, beside the top's run: 16 of 16 passed
     - 03:50:13
   * - top's sign-off run: SIGNOFF PASS ``skimmer_cal-1.2``, 30 checks, recorded
     - 04:17:06
   * - end of ``make signoff``: exit 0, "signoff: every part of release 1.2 passed"
     - 04:17:12

The run took 69 minutes. Release 1.2's took 35 minutes to build and 64 to sign off the
partition (run 029); here they took 14 and 23, and the reason was not looked into. No step was
skipped: each stage wrote its log and files in the clone's build folder. The layouts are
1.2's, unchanged: ``--record`` rewrote all 31 rows of ``chain_group-eco`` and
``skimmer_cal-1.2`` in ``runs/signoff.csv`` with the values that run 029 had recorded (cell
area, wire length, slack, power and the rest; the file was unchanged after the run), the
partition's frozen figures are run 029's and the top's run 028's, and the top's DEF, netlist,
SPEF and SDC equal 1.1's byte for byte (``check-top-unchanged-1.2``). For later
comparison, the first 16 hex digits of the SHA-256 of this run's files:

.. code-block:: text

   e84b53617829a710  build/chain_group/final/chain_group.def
   31a5606492a50a38  build/chain_group/final/chain_group.v
   92f6944ae447352d  build/chain_group/final/chain_group.spef
   c50f2b2187742f8d  build/chain_group_eco/final/chain_group_eco.def
   56a49108b024ecf1  build/chain_group_eco/final/chain_group_eco.v
   d85d171713a843fd  build/chain_group_eco/final/chain_group_eco.spef
   efa7729c91f5225f  build/chain_group_eco/views/chain_group.lef
   7e3a9dd05143a1f1  build/chain_group_eco/views/chain_group_SS.lib
   7dfc337822952940  build/chain_group_eco/views/chain_group_TT.lib
   c35a598787059d44  build/chain_group_eco/views/chain_group_FF.lib
   e46ed0c354f532b3  build/skimmer_cal/final/skimmer_cal.def
   00a63be3b83cd379  build/skimmer_cal/final/skimmer_cal.v
   8cdaaf64d7040deb  build/skimmer_cal/final/skimmer_cal.spef
   6725d73dff1ad064  build/skimmer_cal_1_2/final/skimmer_cal_1_2.def
   260684ad5b132ff9  build/skimmer_cal_1_2/final/skimmer_cal_1_2.v
   7dbf0508dd08c106  build/skimmer_cal_1_2/final/skimmer_cal_1_2.spef
   bb17c59bc7710ebd  build/skimmer_cal_1_2/final/skimmer_cal_1_2.sdc

The verdict and figure lines as printed, with the items of ``frozen``, ``goals``, ``mutants``,
``ir`` and ``levels`` from each run's ``report.json``, shortened:

.. code-block:: text

   SIGNOFF PASS chain_group-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: synth_cells=42076 die_area_um2=17530 cell_area_um2=8474.3 wire_length_um=4.5008e+05
     power_mw=54.826 setup_slack_ns=0.009536 hold_slack_ns=0.002358 timed_endpoints=46744
   PASS  frozen       6 of 6 items passed, 168 s
   goals: cells_added 245 (at most 346), cells_removed 176 (at most 207), cells_moved 0 (at most 0),
     nets_rerouted 1060 (at most 4152)
   mutants: all 100 % (at least 85), 30 of 30 caught; control 100 % (at least 70), 20 of 20 caught
     mutant 98 (error_queue.sv:30, the drain counter) caught by chain_group_tb.test=abort_pass_errors,seed=7
     note: control: 90.0% by the design's own bench alone
   ir: VDD 0.51314 %, VSS 0.49757 % (at most 0.75)

   SIGNOFF PASS skimmer_cal-1.2: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: synth_cells=19239 die_area_um2=2.3604e+05 cell_area_um2=6195.8 wire_length_um=1.9743e+06
     power_mw=481.94 setup_slack_ns=0.013926 hold_slack_ns=0.000622 timed_endpoints=42984
   PASS  frozen       6 of 6 items passed, 267 s
           note: placement: frozen.except allows 62 changes
           note: clock_tree: frozen.except allows 2 changes
   frozen figures: cells_added 157, cells_removed 62, cells_resized 0, cells_moved 0, nets_rerouted 647
   goals: cells_added 157 (at most 198), cells_removed 62 (at most 174), cells_moved 0 (at most 0),
     nets_rerouted 647 (at most 2376); 8 of 8
   PASS  levels       1 of 1: build/signoff/chain_group-eco/report.json says PASS
   mutants: all 86.667 % (26 of 30), control 75 % (15 of 20): the nine survivors of run 027
   ir: VDD 2.201 % (15.4 mV at u_group2), VSS 2.1711 % (at most 2.25)
   PASS  drc          3 of 3 items passed, 1910 s (484 of 2418 windows)

Own checks
==========

All 16 passed in the release run, with the figures of run 029:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-implementation-chain_group_eco``
     - 4 of 4: flat setup +6.44 / +161.57 / +243.98 ps (func, SS / TT / FF), flat hold
       +28.75 / +18.65 / +12.45 ps (func) and +28.75 / +18.65 / +2.67 ps (shift); core_clk
       skew 37.39 ps at SS; hold cells 2.82%, SLVT 4.43%
   * - ``check-implementation-skimmer_cal_1_2``
     - 4 of 4: flat setup +6.59 ps (func, SS), flat hold +28.75 / +18.65 / +10.01 ps (func);
       core_clk insertion 553.25 ps, skew 51.51 ps block-wide, smp_clk 113.51 ps; hold cells
       2.80%, SLVT 1.34%
   * - ``check-routed-chain_group_eco``, ``check-routed-skimmer_cal_eco``
     - 3 of 3 each: no failing endpoint, 0 router violations
   * - ``check-floorplan-chain_group_eco``, ``check-floorplan-skimmer_cal_1_2``
     - 7 of 7 each; 24 chains, longest 478; 16 own chains of the top, longest 572
   * - ``check-lef-chain_group_eco`` and its fault
     - 519 pins and the outline equal to 1.0's; the altered copy fails
   * - ``check-partition-pins-1.2``
     - no negative slack at the partition pins on 1.2's views; worst setup +90.42 ps (func
       SS), hold +21.85 ps (func FF)
   * - ``check-top-unchanged-1.2``
     - DEF, netlist, SPEF and SDC equal 1.1's; 372 GDS cells equal, ``chain_group`` left out
   * - ``scan-shift-chain_group_eco``, ``scan-shift-skimmer_cal_1_2``
     - 24 of 24 and 208 of 208 chains
   * - ``sim-reset-x-1.2``, ``sim-reset-x-netlist-1.2``
     - 4 of 4 seeds each
   * - ``sim-idle-errors-netlist-1.2``
     - passes on the ECO netlist
   * - ``equivalence-routed-chain_group_eco``
     - synthesized 1.2 partition against its RTL with hints: PASS in 25 s on the first run;
       routed against synthesized: PASS in 8 s

Continuous integration
======================

``bash .ci/run`` in a clean clone of ``1bd0e04`` with the locked limits beside it and an
empty ``HOME``, started at 04:41:31 after the release run had ended, the machine to itself:
``check: 60 passed, 0 failed``, "all checks took 1276 s" (21 minutes; 4,261 s for ``3a81e95``
in run 029, beside the release run, and 5,054 s for ``4cb578f`` with the proof's retries).
Every partition proof in it was decided on its first run (table above; the 1.0 partition's
proof against its RTL runs in three steps, 14, 16 and 14 s), and the routed partition's altered
copy failed with exit 1 in 3 s. The bench regressions: 1.0's sources top 16 passed and 2 open
as listed, partition 6 passed and ``idle_errors`` open as listed, fault wrapper 1; 1.1's top 18,
partition 6 and 1 open, fault 3; 1.2's top 18, partition 7 (``abort_pass_errors`` and
``idle_errors`` included), fault 3, none open. ``guard-mutant-1.2`` caught the guard mutant
with ``idle_errors``; ``idle-errors-netlist-1.0`` failed as expected and ``-1.2`` passed.

A second trial, of ``cbbf8c6`` (this record and the README on top of ``1bd0e04``), the same
way from 05:06:24: ``check: 60 passed, 0 failed`` in 1,293 s; the partition proofs against the
RTL were decided on their first run again (17 s for 1.0, 18 s for 1.2, routed 1.2 in 4 s).

A first start of the trial with the whole environment cleared (``env -i``, so that ``python3``
was the system's) stopped at once with ``pysat could not be installed``: the system Python
refuses pip's installs and has no distribution package of the SAT solver. The trial above kept
the machine's environment but for ``HOME``, and its ``python3`` took the install. A CI with a
bare system Python would fail at this step; ``.ci/run`` was not changed for it.

What failed on the way
======================

- A first release run of ``1bd0e04`` (2026-12-25 00:49) rebuilt every layout equal to the
  working build's and gave SIGNOFF PASS for ``chain_group-eco`` (29 checks, recorded) and 16
  of 16 own checks, with the same figures as the run above; the machine was shut down during
  its top's sign-off run, which left no verdict, and its build folder was lost with it. The run
  above was made again from the start.
- The interface text first said that words at the ABORT edge itself were dropped and never
  counted as an overflow. A word at the ABORT edge still meets the queue's overflow check, so
  the text now says that it is emptied with the queue, and only the words of the 10 edges after
  it are dropped uncounted (``2e5ab18``).

Not run or not judged
=====================

- The release run made the 1.2 partition's proofs only; the 1.0 partition's own proofs ran
  in clones 1 to 4 and the CI trial.
- The altered copies' proofs were timed with hints only; how long they take without hints was
  not measured.
- ``abort_pass_errors`` compares passes of the partition with each other, not with the
  reference model.
- The partition's idle-error bug is fixed in 1.2; 1.0's nine top mutation survivors stand as
  argued in run 027; IR, power and SRAM paths are estimates on the typical-only SRAM models.
