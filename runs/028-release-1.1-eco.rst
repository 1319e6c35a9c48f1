==============================
028 Release 1.1: top-level ECO
==============================

Release 1.1 adds the partition fault interrupt (``IRQ_STATUS`` bit 6, FAULT, and
``IRQ_ENABLE`` bits 6:0), reads ``ID`` as 0x5343_0002, and fixes the two top-level bugs
that run 027 found: a ``CTRL.START`` written during the publish after the last pass is
ignored and ``STATUS.PHASE`` reads 2 until that publish ends, and ``SNAP_CTRL.HOLD = 1``
during a hold has no effect. The partition bug of run 027 (error words taken while idle)
lies inside the partition, whose layout 1.1 keeps, so it stays open and listed.

The change is made as an ECO on release 1.0's routed top. ``rtl/``, the constraints and
the flow scripts of 1.0 are unchanged, so ``make`` still rebuilds 1.0's databases. The RTL
and bench change is ``eco/release_1_1.patch``, which make applies to a copy of ``rtl/``,
``tb/`` and the run lists in ``build/skimmer_cal_eco/src``. The partition's GDS, LEF and
views are 1.0's.

The patch
=========

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``cal_registers.sv``
     - ``IRQ_BITS`` 7, ``ID_VALUE`` 0x5343_0002, ``irq_events[6]`` from the new
       ``event_fault``
   * - ``cal_sequencer.sv``
     - ``event_fault = |fault_in && !group_fault`` (the cycle in which ``group_fault``
       rises); START taken in IDLE only with no publish pending or being written; PHASE 2
       in IDLE while a publish is pending or written; a hold granted only when none is
       active
   * - ``skimmer_cal.sv``
     - ``event_fault`` wired between the two
   * - ``skimmer_cal_tb.sv``, ``skimmer_cal_fault_tb.sv``, ``fault_bench_runs.txt``
     - the bench at 1.1, and the runs ``fault_irq`` and ``fault_irq_race``
   * - ``reset_xcheck_tb.sv``
     - ID 0x5343_0002, all seven interrupts enabled

Synthesis of the patched top gives 19,249 cells and 8,059 registers (1.0: 19,186 and
8,057).

What the ECO must not disturb
=============================

Written down before the sign-off runs of the ECO layout, with 1.0's figures (run 026):

- setup and hold at SS, TT and FF in both modes: sign-off ``slack`` +14.6 ps setup and
  +0.6 ps hold on the partition's views; flat timing +6.9 ps setup at SS (func), hold
  +28.7 / +18.6 / +10.0 ps (func) and +8.0 / +6.5 / +3.2 ps (shift) at SS / TT / FF;
- the top's static drop, 2.20% (VDD) and 2.17% (VSS) of its 2.25% share;
- router DRC: none, and the kit's deck passing;
- the scan chains: 16 own chains of at most 572 flops (limit 600), 208 chains shifting
  at the top, no chain ending on a synchronizer's first stage.

The ECO's targets are in ``signoff/skimmer_cal_eco.toml`` as goals on the frozen figures,
set from the patch's synthesized size: 83 cells in the changed cones and 73 cells of 1.0's
netlist that only those cones use. 1.0's routed top holds 2.38 cells for each synthesized
one (45,618 for 19,176), so the goals allow as many for each: ``cells_added`` at most 198,
``cells_removed`` at most 174, ``cells_moved`` 0, and ``nets_rerouted`` at most 2,376 (12
nets for each added cell, its own and those of the cells beside it that the router takes).
The ECO stage had been run during its development before these goals were set; they were
set from the patch's figures above, not from a result, and have not been changed since.

The ECO stage
=============

``make final-skimmer_cal_eco`` (``flow/skimmer_cal_eco``) runs on 1.0's routed top after
its timing ECO stage (``6_eco.odb``), at 8 threads:

1. The patched top is synthesized with 1.0's script and constraints.
2. ``eco_patch.py`` compares every cone end of 1.0's netlist and the patched one by name
   (register and macro inputs, output ports): equal structure, or else equal values on
   4,096 random patterns and no difference that a SAT solver can find (2,148 solver
   calls). 15 cone ends differ, two registers are new (``irq_status[6]``,
   ``irq_enable[6]``), none is removed, and no output port changes.
3. Each changed cone is built from the patched netlist down to what the layout already
   computes: a net whose function a net of 1.0 has (same structure, or equal values and a
   proof) is taken from the layout by its driver pin. 83 cells are created, 11 register
   inputs are reconnected, and 62 cells of 1.0 that then drive nothing are swept.
4. Each new cell is placed at the middle of what it connects to. Each new register takes
   the leaf clock net and the scan enable of the nearest register of its vector (both on
   ``clknet_leaf_6_core_clk``), and joins the shortest scan chain of its bank's clock,
   behind that chain's nearest register that is no synchronizer stage:
   ``irq_enable[6]`` into chain 194 and ``irq_status[6]`` into chain 195, 572 flops each.
5. Every cell of 1.0 is locked for the legalizer and kept from the repairs, so only new
   cells are sized or buffered. At the placement, with 1.0's parasitics and estimates for
   the new nets, hold is judged at every corner in both modes (below), and setup
   repaired toward a 20 ps margin.
6. Only the nets whose pins changed, and the signal nets of the cells beside a new one,
   are destroyed and routed again (incremental global route, detailed route). After
   extraction, rounds repair the new logic until setup reaches 6 ps, below 1.0's own worst
   flow slack, so that only paths the change made worse are taken.
7. Fill, supplies, and the DEF, GDS, netlist, SPEF, SDC and a new chain report are
   written to ``build/skimmer_cal_eco/final`` and ``reports``.

.. code-block:: text

   functional eco: before, setup 6.9 ps at 0 failing endpoints, hold 3.2 ps at 0
   functional eco: placed, setup -156.5 ps at 5 failing endpoints, hold 3.2 ps at 0
   WC         setup   -156.5 ps, hold     32.1 ps
   TC         setup    115.4 ps, hold     19.7 ps
   BC         setup    168.1 ps, hold     10.0 ps
   shift_WC   setup   2847.1 ps, hold      8.0 ps
   shift_TC   setup   3430.4 ps, hold      6.5 ps
   shift_BC   setup   3761.2 ps, hold      3.2 ps
   functional eco: placed and repaired, setup -65.8 ps at 5 failing endpoints, hold 3.2 ps at 0
   functional eco: routed, setup -60.0 ps at 44 failing endpoints, hold 3.2 ps at 0
   functional eco: after round 1, setup 6.6 ps at 0 failing endpoints, hold 3.2 ps at 0
   functional eco: 157 cells added, 62 removed, 0 moved, 0 resized, 568 nets routed again, 0 routing violations

Hold at FF was checked before routing, as asked: +10.0 ps (func) and +3.2 ps (shift), the
same as 1.0, since no new path comes near the hold limit. The stage takes about five
minutes.

Sign-off
========

``make signoff`` (release 1.1, the default) ran once in a clean clone of commit
``8fd5305`` with an empty build folder, the locked limits present and an empty home, at the
pinned 8 layout threads. It rebuilt both levels of 1.0 from synthesis to GDS, ran the ECO,
ran the sign-off command's whole run on the partition and on the ECO top with ``--record``,
and every own check of the two layouts beside the top's run. Its make exited 0 with
``signoff: every part of release 1.1 passed``.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC, 2026-12-24)
   * - start
     - 02:43:14
   * - both levels of 1.0 routed, the ECO written
     - about 03:05
   * - partition's sign-off run: SIGNOFF PASS, 28 checks
     - 03:56
   * - own checks, beside the top's run: all 11 passed
     - about 04:40
   * - top's sign-off run: SIGNOFF PASS ``skimmer_cal-eco``, 30 checks
     - 05:36:30 (2 h 53 min in all)

The run took longer than 1.0's (1 h 13 min) for two reasons: the ECO top's ``drc`` took
5,949 s against 2,249 s, and from 04:41 to 05:21 a continuous-integration trial ran
beside it on the same machine (stopped, see below). The routed DEFs of this run equal those
built in the working tree: 1.0's top and the ECO's, byte for byte.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 426 s
           note: placement: frozen.except allows 62 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  mutants      2 of 2 items passed, 1960 s
   PASS  ir           2 of 2 items passed, 2304 s
   PASS  drc          3 of 3 items passed, 5949 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS skimmer_cal-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``levels`` read the partition's run of the same clone (SIGNOFF PASS, on 1.0's GDS and RTL).
``record`` wrote the ECO top's first 16 figures to ``runs/signoff.csv``; the partition's
rows did not change.

Before and after
================

1.0 from the release run (026); 1.1 from this run. Flat timing is ``make
check-implementation-skimmer_cal_eco``; the rest is the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - cells added / removed / moved / resized (``frozen``)
     - (the start)
     - 157 / 62 / 0 / 0 (goals 198 / 174 / 0)
   * - nets routed again (``frozen``)
     - (the start)
     - 647 (goal 2,376); the stage itself destroyed the wires of 568
   * - setup, sign-off, SS func
     - +14.6 ps
     - +13.9 ps
   * - hold, sign-off, worst (shift, FF)
     - +0.575 ps
     - +0.62 ps
   * - setup, flat, SS / TT / FF, func
     - +6.9 ps at SS (TT and FF not recorded in run 026)
     - +6.6 / +118.4 / +170.6 ps
   * - hold, flat, SS / TT / FF, func
     - +28.7 / +18.6 / +10.0 ps
     - +28.7 / +18.6 / +10.0 ps
   * - hold, flat, SS / TT / FF, shift
     - +8.0 / +6.5 / +3.2 ps
     - +8.0 / +6.5 / +3.2 ps
   * - static drop, VDD / VSS (est.)
     - 2.20% / 2.17%
     - 2.20% / 2.17% (15.4 mV at u_group2, 15.2 mV at a feedback SRAM)
   * - router DRC / kit deck
     - 0 / pass
     - 0 / pass (484 windows)
   * - power on the workload (est.)
     - 481.9 mW
     - 481.9 mW
   * - cell area, placed cells
     - 6,186.0 um2, 45,618
     - 6,195.8 um2, 45,713
   * - synthesized cells (``size``)
     - 19,176
     - 19,239
   * - hold cells / SLVT share
     - 2.80% / 1.34%
     - 2.80% / 1.34%
   * - scan: own chains, longest / chains shifted
     - 16, 572 / 208
     - 16, 572 (chains 194 and 195 grew from 571) / 208
   * - mutants, all / control draw
     - 26 of 30 / 15 of 20
     - 26 of 30 / 15 of 20, the same nine survivors (runs/027)
   * - coverage, lines / branches
     - 99.0% / 96.6%
     - 99.0% / 96.6%

The ECO moved no cell of 1.0, so the frozen placement, clock tree, ports, pins and outline
of 1.0 pass unchanged, with only the listed exceptions. Its worst setup path is a new one
(``capture_timer`` to ``u_registers.state[1]`` through the new cells); before the 6 ps
margin was set it read +4.7 ps in the sign-off command's ``slack``.

Own checks
==========

All on the ECO layout, in the ``make signoff`` run above unless named:

- ``check-implementation-skimmer_cal_eco``: flat timing at SS, TT and FF in both modes (24
  items), clocks (33 items), hold cells 2.80% and SLVT 1.34%: 0 of 4 checks failed; and
  ``check-implementation-chain_group``, unchanged;
- ``check-routed-skimmer_cal_eco``: setup and hold met in the stage's own report, 0 router
  violations; ``check-floorplan-skimmer_cal_eco``: 7 of 7 (16 chains from ``scan_in[192]``,
  longest 572, none ending on a synchronizer's first stage);
- ``scan-shift-skimmer_cal_eco``: 208 chains pass, the partition copies' included, against
  the chain report that the ECO writes;
- ``sim-reset-x-eco`` and ``sim-reset-x-netlist-eco``: 4 of 4 seeds each;
- ``equivalence-routed-skimmer_cal_eco``: the patched synthesized netlist equals the patched
  RTL (``replace`` mode, registers free), and the ECO's netlist equals it register by register
  with ``scan_en`` at 0;
- ``make sim-regression-eco`` (working tree): top bench 18 passed, partition bench 5 passed
  and 1 open as listed (``idle_errors``), forced-fault wrapper 3 passed. The two runs that
  failed on 1.0 (``busy_writes +start_in_last_publish``, ``held_banks +hold_twice``) pass.
- ``make handoff`` (working tree, ``RELEASE=1.1``): every file of both levels, the top's
  views read back, in 1 min 32 s.

The new bench runs and their negatives
======================================

``fault_irq`` (seed 16) raises a partition fault by holding ``u_group3.err_valid`` low
through a pass, and checks ID, IRQ_STATUS.FAULT, STATUS.FAULT and ``irq`` with only bit 6
enabled, the W1C, a second fault on another partition that must not set the bit again, the
core reset, and the bit with its enable at 0. ``fault_irq_race`` (seed 17) times a forced
``u_group5.status_fault`` so that a W1C of bit 6 lands in the cycle of the rise, and asserts
that it did. Both run under the forced-fault wrapper, which reaches into the design and is
therefore the project's own regression only. Each was seen to fail once on a wrong design:

.. list-table::
   :header-rows: 1

   * - Design
     - ``fault_irq``
     - ``fault_irq_race``
   * - 1.0's RTL
     - fails (ID, no FAULT bit, no ``irq``)
     - fails (ID, FAULT 0 after the race)
   * - FAULT set on the level of STATUS.FAULT
     - fails (bit set again after the W1C and by the second fault)
     - fails (the same)
   * - W1C winning over the event
     - passes (no race in this run)
     - fails (FAULT 0 after the race)

The sign-off bench keeps its three runs, none of which raises a fault, so the new logic's
mutants are judged by runs that do not reach it; the mutation draws found the same nine
survivors as in 1.0, all in code that 1.1 does not change.

What failed on the way
======================

- The first cone comparison matched cones by structure only. The patched netlist is
  resynthesized as a whole and its optimizer restructured unchanged logic, so 1,995 cone ends
  differed and 3,683 cells would have been copied. Comparing functions (random patterns,
  then a SAT solver) left the 15 real changes.
- The stage first sourced the flow's scan reorder script for its chain tracing; that script
  reorders every chain when sourced, and stopped at a kept hold buffer. The stage now traces
  the chains itself.
- The scan enable and clock leaf nets are kept from repairs (ODB-0373 on connecting to
  them); the mark is now lifted for the connection only.
- The first stitch put ``irq_enable[6]`` into chain 192, the shortest of all, which is the
  ``pclk`` chain, behind a synchronizer's first stage. The stage now takes the shortest
  chain of the bank's clock and skips synchronizer stages.
- The first routed result missed setup by 156.8 ps at SS on the new paths (capture timer
  to ``u_registers.state[1]``, the new cells driving long wires), and -60 ps at 44
  endpoints after routing. Repairing only the new cells, in rounds after routing, met it at
  a margin of 0 (+0.4 ps in the flow, +4.7 ps in sign-off); with the 6 ps margin the ECO
  keeps 1.0's setup within 0.7 ps.
- The first GDS lost its signal vias (572,435 warnings of an invalid via name), because the
  flow's layer file names its LEFs relative to the flow's own results folder and the ECO
  writes its DEF elsewhere. The stage now streams with a copy of that file whose LEF paths
  are absolute; the GDS grew from 169.3 to 188.8 MB, as large as 1.0's.
- The reset check's bench still expected ID 0x5343_0001 on the patched sources; the patch
  now updates it.
- A continuous-integration trial started beside the sign-off run's ``drc`` failed the
  partition's equivalence check on its 900 s budget (the machine at a load of 40), and was
  stopped. The next trial, alone on the machine, passed 45 of 46 steps in 1,876 s and failed
  the same check again (one compare point, ``_3891_[45]``, undecided after 891 s); the same
  proof passed in 41 s and 55 s alone, and again later in that trial when another step ran
  it. With the budget at 1800 s and 1.1's netlist checks moved after the top's flow, a third
  trial passed 45 of 46 in 2,586 s and failed it once more, undecided after 1,791 s. A run
  with one thread instead of four was undecided after 30 minutes, so the proof leans on its
  threads finding the point early. CI now runs the partition's four proofs after every other
  step: a fourth trial (commit ``4fec459``) passed 46 of 46 steps in 3,856 s, though that
  proof took 1,039 s there. The proof now runs 300 s at a time, up to four runs while a run
  ends with no answer (commit ``d17620c``); only a proof passes. It passed on its first run
  (124 s) in the working tree; no whole CI trial of that commit was run.

Not run or not judged
=====================

- No partition ECO: the partition's idle error words stay open in both releases.
- The sign-off bench does not raise a fault, so the FAULT logic is tested only by the
  project's regression under the wrapper.
- Figures that rest on the SRAM models (IR, power, paths through the feedback SRAMs) are
  estimates, as in 1.0.
