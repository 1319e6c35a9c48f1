==========================================================================
031 Release 1.3: four top-level rules mended by a functional ECO, CI on it
==========================================================================

Release 1.3 mends four rules that release 1.2.1 broke at the top, makes the top's shift
constraints leave ``scan_en`` free where the flow asks for it, and names the real qualifier of
one crossing waiver. The change is one functional ECO of release 1.0's routed top that carries
release 1.1's changes too, on release 1.2's partition, whose layout is unchanged. CI now runs
the sign-off's function checks with mutants and the early runs at both levels of the release
that ships.

The bugs and their mends
========================

Each mend is in ``eco/release_1_3.patch``, which make applies after the patches of 1.1 and 1.2
to a copy of ``rtl/``, ``tb/``, the run lists and ``constraints/`` (``build/release_1_3/src``).
Each has a test in the top's testbench, or in the new bench of the register block with the APB
bridge, that fails on 1.2.1's sources and passes on 1.3's, in ``make sim-regression-1.3``.

A START that waits never timed out
  ``capture_timer`` counted only in state CAPTURE, and a START waits in START_WAIT for an
  earlier capture's sample side, an earlier window, or the end of ``smp_rst_n`` or ``fb_rst_n``.
  The timer now counts in START_WAIT too and restarts at ARM, and a START still waiting after
  2,816 core cycles is discarded and counted without ARM (``start_lost``). A capture armed at
  once keeps its old timing, and a START after an early ABORT, which waits up to about 512
  feedback samples, still gets 2,816 cycles from its ARM. The specification (*Capture and
  feedback window*) states both points.

Stale samples after a restarted ``smp_clk``
  The sample side flipped its done toggle with the 256th sample at the capture controller,
  three ``smp_clk`` edges before the last word reached the partitions' sample FIFOs, so an ARM
  that waited only for that toggle reached the partitions ahead of the cut capture's last two
  words. The toggle now flips on the edge that writes the last sample into the FIFOs (after
  the two fan-out stages and the tap register), so the ARM, four core edges behind the
  toggle's synchronizer, arrives after the FIFOs have delivered that word. This covers every
  path in which the partitions were disarmed before the sample side ended (timeout, ABORT,
  discard). A capture is also complete only once that toggle has arrived, so ``TX_POSITION``
  is always the capture's own.

PASSES_DONE before the block was idle
  ``event_passes_done`` followed the last pass's status pin, while the publish after it still
  held ``STATUS.BUSY``. A flag now holds the end of the last pass, and the event is raised when
  the block is idle, after the publish or its skip.

A core reset rewrote an acknowledged APB response
  The reset branch of the register block loaded the error response in every cycle of reset,
  also after the acknowledge had been sent. It now loads it only in the cycle in which the
  acknowledge changes, so a response stays put until ``pclk`` has taken it. That alone let a
  ``MATRIX_Q`` write that was granted and then lost in the command pipeline by the reset
  complete without ``pslverr`` (the bench run ``busy_writes`` caught it: the write cut 14 core
  cycles after its launch completed normally and had not reached the matrix). A command write
  is therefore acknowledged two cycles after its grant, once a core reset can no longer stop it
  on its way to the partition. The interface's row for ``core_rst_n`` during an APB access says
  which accesses complete normally.

.. list-table:: Tests, on the sources of release 1.2.1 and of release 1.3
   :header-rows: 1

   * - Run
     - 1.2.1
     - 1.3
   * - ``waiting_starts`` (``fb_rst_n`` held, ``smp_rst_n`` held, ``smp_clk`` stopped twice,
       ``fb_clk`` stopped in a window, START at once after an early ABORT)
     - fails, 4 errors: "START while fb_rst_n is held: no end 2916 core cycles after the write,
       STATUS 00000003"
     - passes: every waiting START discarded and counted 2,783 to 2,784 core cycles after its
       write completes; the START after ABORT accepted 2,859 cycles after its write, its pass
       exact
   * - ``smp_restart`` (0, 500 and 1000 ps phases; START 0, 10, 20, 40, 60, 100 ns after the
       restart)
     - fails, 18 errors: every spacing's pass differs from the reference in all 512 words,
       ``STAMP_LAST`` -19 against -3 to -2
     - passes: six captures accepted and exact, stamps as the clean ones
   * - ``passes_done_idle``
     - fails, 4 errors: "PUBLISH_DONE clear when PASSES_DONE raised irq, IRQ_STATUS 00000024",
       the START gives no capture, the HOLD gets the pass before
     - passes: IRQ_STATUS 0x2c and STATUS 0x78 at the irq edge, capture accepted 1,668 cycles
       after the START, 16 of 16 held words match
   * - ``apb_response_tb`` (8 runs: a read of ID or SNAP_I with ``core_rst_n`` falling in each
       core cycle around its acknowledge, six ``pclk`` phases)
     - fails, 8 of 8: "response changed from 53430002/0 to 00000000/1 ... 0.194 ns before the
       bridge sampled it"
     - passes, 8 of 8: of 124 reads a run, 45 complete normally and 79 with ``pslverr``; the
       last normal completion is at the fifth ``pclk`` edge after ``core_rst_n`` falls

The top bench's new runs time a waiting START's end by the ``irq`` pin at a 10 ns ``pclk`` and
cannot tell a timer started at the write from one started when the core takes the START.
``smp_restart`` restarts ``smp_clk`` in its old phase only. ``passes_done_idle`` covers one pass
and a publish that completes, not a skipped publish. ``apb_response_tb`` sweeps reads only; the
command writes' later acknowledge is tested by ``busy_writes``.

Two bench changes came with the mends. The phase test's jitter case set ``STAMP_THRESH`` from 8
probes; after the mends moved the timing by about 787 ns, its 4 late-window probes all read -5
and the next late capture read -4, the other value of the same cluster, so the test took the
design's correct ``d + 1`` for an error (it fails the same way on 1.2.1's sources with
``+load_pclk_ns=1.18``). It now takes 32 probes, as the offset procedure in the specification
does. And the top bench checks, in every run, that ``pslverr`` and ``prdata`` keep the last
completed access's values between accesses and read 0 from ``presetn`` until the first access
(*Mutants*).

The top's shift constraints and the ECO stages
==============================================

The 1.3 copy of ``constraints/skimmer_cal_shift.sdc`` holds ``scan_en`` at 1 only when
``SCAN_EN_FREE`` is unset or 0, as the partition's does, and its comment says why. Both ECO
stages (``flow/common/eco.tcl``, 1.0's timing ECO, and ``flow/common/functional_eco.tcl``) now
set ``SCAN_EN_FREE`` before they read the shift constraints. 1.0's own constraints are
unchanged, since 1.0's layouts are the base of every ECO.

Rebuilt with the setting, release 1.0's partition and top, release 1.1's top and release 1.2's
partition ECO kept their DEF, netlist, SPEF and SDC byte for byte against a build with the old
scripts; the release run's 1.0 levels and 1.2 partition equal that build too. Release 1.1's top
was not rebuilt with the later changes to the ECO stage below, which are a reason its flow now
runs at commit ``02ab9b8`` only. The router's own timer already times the gated
registers in shift with ``scan_en`` held: ``make report-shift-gated-LEVEL`` (new,
``scripts/shift_gated_hold.tcl``) on 1.0's routed top reports the same 544 endpoints of the
feedback FIFO's 272 gated registers either way, worst hold +15.16 ps at FF:

.. code-block:: text

   shift hold to gated registers: 6_eco.odb, constraints/skimmer_cal_shift.sdc, SCAN_EN_FREE=0
   feedback_fifo: 8 gates with SE at 1 in shift, 272 registers, 544 endpoints timed in shift, worst hold slack 15.16 ps
   u_feedback_capture.u_fifo.g_entry[6].entry_data[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  330.92  346.09   15.16 (MET)

   shift hold to gated registers: 6_eco.odb, constraints13/skimmer_cal_shift.sdc, SCAN_EN_FREE=1
   feedback_fifo: 8 gates with SE at X in shift, 272 registers, 544 endpoints timed in shift, worst hold slack 15.16 ps
   u_feedback_capture.u_fifo.g_entry[6].entry_data[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  330.92  346.09   15.16 (MET)

The partition's gated registers gave the same figures either way too (capture write path 512
endpoints, +4.45 ps; sample FIFO 4,096, +13.39 ps; tap register 512, +4.94 ps). The open
timer that the sign-off's notes describe loses the edge: the same script there, reading the
DEF, timed 0 of the top's 544 gated endpoints with ``scan_en`` held and all 544 with it free
(0 of 5,120 and 5,120 at the partition). So the change makes the constraints do what the
specification says for any timer, and changed no repair here. ``flow/common/report_final.tcl``
still reads the shift constraints without ``SCAN_EN_FREE``; it only reports.

The waiver of the crossing from ``window_position`` to ``fb_position``
(``signoff/skimmer_cal_common.toml``) now names its qualifier: ``fb_position`` is taken when
the window's first word leaves the feedback FIFO (``word_loaded && fifo_word[33]``), and the
FIFO's write pointer, written on the same ``fb_clk`` edge as ``window_position``, qualifies it.

The ECO
=======

``flow/skimmer_cal_1_3`` runs 1.1's method (``flow/common/eco.mk``) on 1.0's routed top, with the
partition's 1.2 views and GDS and the 1.3 shift constraints. The cone comparison finds 228
changed cone ends and 7 new registers (1.1's two, ``passes_ended``, ``land_count`` and three
``last_sample`` stages), and builds 514 synthesized cells where the layout does not compute a
cone already; 635 cells of 1.0's netlist feed only the changed ends. The goals were written
into ``signoff/skimmer_cal_1_3.toml`` from those counts before any sign-off run, with 1.1's
rule (2.38 layout cells a synthesized one, 12 nets an added cell): at most 1,256 cells added,
1,544 removed, 0 moved and 15,072 nets routed again.

Four things in the shared ECO scripts had to change on the way, each seen in a run:

- The 33 response registers come out of synthesis under new names, since their reset changed
  form (``$_SDFFE_PP0P_`` to ``$_DFFE_PP_``), and the comparison refused them as removed
  registers. It now pairs a removed and a new register of the same signal, and the ECO stage
  renames the cell instead of replacing it.
- New registers without a bank (``passes_ended``, ``land_count``, ``last_sample``) take the
  clock of their module's registers on the same clock net.
- The sweep stopped on a dead hold buffer (ODB-0370, dont-touch); it now lifts the mark of the
  cell it removes, and of its input net only while it disconnects it.
- A new register went into the shortest chain of its clock, which put ``last_sample`` behind a
  pass-through register at the die's edge (1.3 ns of slew at its scan input); it now goes
  behind the nearest register of any chain of its clock with room for it. Then three nets of
  the streamer's read-data registers (SDFHx1, about 100 um from the register block) kept 0.38
  to 0.40 ns of slew at SS against 0.32, since the repair leaves kept drivers alone: with
  ``ECO_REPAIR_DESIGN = 1`` a kept register more than 30 um from a new load gets a buffer beside
  it for its new loads (35 such nets), and a repair_design limited to the new cells' nets
  follows, once after placement. Buffering every kept driver, gates too, or repeating the repair
  in the routed rounds, each lost about 40 ps of setup on the register block's paths.

Release 1.2's partition ECO, rebuilt with every one of these scripts, still gives the same DEF,
netlist and SPEF byte for byte. The stage's report on the last run:

.. code-block:: text

   functional eco: before, setup 6.9 ps at 0 failing endpoints, hold 3.2 ps at 0
   functional eco: after, setup 6.9 ps at 0 failing endpoints, hold 3.2 ps at 0
   functional eco: 819 cells added, 450 removed, 0 moved, 0 resized, 1978 nets routed again, 0 routing violations

``make frozen-skimmer_cal_1_3`` writes ``signoff/skimmer_cal_1_3_frozen.toml`` from the ECO's
reports: the 450 swept gates, the 7 new registers and both names of the 33 renamed ones (523
names under ``except``).

Mutants
=======

The changed RTL moved the top's draw: the sign-off's ``mutants`` check on 1.3 first caught 25
of 30 (at least 26) and passed control. The five survivors were 11 (the partition's ABORT
guard), 12 (the APB bridge's ``error_q`` reset to 1, seen only as ``pslverr`` high while
``pready`` is low), 23 (the window's previous level), 29 (``sample_index[7]`` inverted, which
ends the capture at the same count, as its reads alternate with the true ones) and 30 (an extra
matrix read in reset). Only 12 changes a pin. The interface now says what ``pslverr`` and
``prdata`` hold between accesses, and the top bench checks it in every run; that check fails on
copies with ``error_q`` reset to 1 and with ``read_q`` reset to ones. Control survivor 102 is the
1.2.1 form of the response clear (``ack_toggle != request_sync`` stuck at 1), which only
``apb_response_tb`` catches; the sign-off runs no bench but the top's there.

With the check, the release run's ``mutants`` caught 26 of 30 (86.7%, bar 85%, 2 others proved
equivalent) and 14 of 20 in control logic (70%, bar 70%), with survivors 11, 23, 29 and 30, and
91, 95, 97, 99, 102 and 106. The copy with the ``pslverr`` half of the check removed fails
the step with survivor 12 (25 of 30), which CI's new step shows too (*Continuous
integration*). The partition's draw is 1.2's: 30 of 30 and 20 of 20.

Release run
===========

``make signoff`` (``RELEASE=1.3``, the default) in a clean clone of ``3c4b779``, empty build
folder, empty home directory, the locked limits beside it, 19:24:07 to 20:49:15 UTC, exit 0,
"signoff: every part of release 1.3 passed". The build took 16 minutes: both levels of 1.0
from the RTL, the partition's ECO and views, the 1.3 ECO. Its 1.0 DEFs, netlists, SPEF and SDC
equal those of the build made before ``eco.tcl`` changed, and its partition ECO and 1.3 top
equal the working build's, file for file.

.. code-block:: text

   SIGNOFF PASS chain_group-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 259 s
           note: placement: frozen.except allows 483 changes
           note: clock_tree: frozen.except allows 73 changes
   PASS  mutants      2 of 2 items passed, 1380 s
   PASS  ir           2 of 2 items passed, 1194 s
   PASS  drc          3 of 3 items passed, 2416 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS skimmer_cal-1.3: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: The top, release 1.2.1 (run 030) and 1.3
   :header-rows: 1

   * - Figure
     - 1.2.1
     - 1.3
   * - cells added / removed / moved / resized against 1.0's top, sign-off
     - 157 / 62 / 0 / 0
     - 852 / 483 / 0 / 0 (the 33 renamed registers on both sides)
   * - nets routed again
     - 647
     - 2,506
   * - setup / hold, sign-off
     - +13.9 / +0.62 ps
     - +14.6 / +0.64 ps
   * - flat setup SS / hold worst (shift FF)
     - +6.6 / +3.2 ps
     - +6.94 / +3.17 ps
   * - static drop VDD / VSS (estimate)
     - 2.20% / 2.17%
     - 2.201% / 2.171%
   * - power on the workload (estimate)
     - 481.9 mW
     - 482.0 mW
   * - hold cells / SLVT share
     - 2.80% / 1.34%
     - 2.79% / 1.37%
   * - synthesized / placed cells
     - 19,239 / 45,713
     - 19,457 / 45,987
   * - mutants, all / control
     - 26 of 30 / 15 of 20
     - 26 of 30 / 14 of 20

The partition is 1.2's: SIGNOFF PASS, 29 checks, setup +9.536 ps, hold +2.358 ps, frozen 245 /
176 / 0 with 1,060 nets, mutants 30 of 30 and 20 of 20, 54.8 mW (estimate), as in run 030.
``--record`` added the 16 figures of ``skimmer_cal-1.3`` to ``runs/signoff.csv``; the partition's
rows are unchanged.

Own checks, 16 of 16 passing: flat timing, clocks and shares of both levels
(``check-implementation-chain_group_eco``, ``check-implementation-skimmer_cal_1_3``: top flat
setup +6.94 ps at SS, hold +3.17 ps at FF in shift, insertion 553.3 ps core_clk at SS, skew
51.6 ps; partition hold +2.67 ps at FF in shift), routed slack and DRC, floorplan and scan
targets (the 1.3 top's chains now hold up to 576 flops), the partition's LEF against 1.0's and
its altered copy, scan shift through 24 and 208 chains, ``make sim-regression-1.3`` (22, 7, 3
and 8 runs passed), the reset checks on the 1.3 RTL and netlist (4 of 4 seeds each),
``idle_errors`` on the partition's ECO netlist, and the proofs of both ECO netlists (partition
25 s and 7 s, top 4 s and 2 s).

``make handoff`` (1.3) then wrote both levels' views from the working build, with the read-back
of the top's views and the 1.3 shift constraints; it first stopped on the manifest's list of
releases, which ``d677284`` extends.

Continuous integration
======================

``bash .ci/run`` in a clean clone of ``d677284`` with an empty home directory and the locked
limits beside it, the machine to itself, 20:51:48 to 21:30:18 UTC: "check: 60 passed, 0 failed",
"all checks took 2309 s". Release 1.1's ECO of the top and its checks, release 1.2's top checks
and the 1.2 regression left CI, and release 1.3's sources, regression, reset checks, proofs,
ECO and layout checks joined it, with the four steps of the shipped configurations:

.. code-block:: text

   PASS function-skimmer_cal (1015 s)
   PASS function-chain_group_eco (415 s)
   PASS function-skimmer_cal_1_3 (1804 s)
   PASS simulation-1.3 (573 s)
   PASS flow-skimmer_cal_1_3 (108 s)
   PASS early-chain_group_eco (283 s)
   PASS early-skimmer_cal_1_3 (219 s)

The early runs read the routed DEF of each ECO: the sign-off cannot read the ECO's database
(newer schema), and on the synthesized netlists it judges no taps and times about half the
endpoints. The 1.3 top's mutants at 4 cores set the critical path, so CI runs over the
30-minute aim.

Seen to fail with a bench check weakened so that a mutant survives, each in a copy outside the
repository:

- ``skimmer_cal-1.3``, with the ``pslverr`` half of the top bench's check between accesses
  removed: "fail all: 83.333 % (at least 85), 25 of 30 caught", survivor 12, SIGNOFF FAIL
  (1,675 s).
- ``skimmer_cal-1.2``, with the pass-through checker cut to ``pt_out[1023:0]``: survivor 16
  (``bus_r2[1757]`` inverted), 25 of 30, SIGNOFF FAIL.
- ``chain_group-eco``: any one of three checks weakened (the drop check of
  ``abort_pass_errors``, the ``status_fault`` monitor, the top bench's stream comparison) still
  passed, since the top's bench alone catches 28 of 30 and 19 of 20 there and the bars allow 4
  and 6 survivors. With both of the top bench's coefficient comparisons weakened it failed: 17
  of 30 and 12 of 20, SIGNOFF FAIL.

With release 1.2's configurations, before 1.3 shipped, the steps passed in 509 s and 1,760 s
(function) and 367 s and 253 s (early), each run alone beside other work.

Not run or not judged
=====================

- A whole sign-off of release 1.2.1 or 1.1 at this commit: their top flows are out of the
  build, and they stay signed off by runs 030 and 028 at their commits.
- The top's sign-off bench holds three runs; the new runs count in the project's regression
  only, and control survivor 102 (the old response clear) is caught only by
  ``apb_response_tb``, which is not a bench of the top.
- The limits of the new runs, listed under *The bugs and their mends*.
- ``flow/common/report_final.tcl`` reads the shift constraints without ``SCAN_EN_FREE``.
- The partition's function step in CI cannot fail on one weakened check (*Continuous
  integration*).
- IR, power and the paths through the feedback SRAMs rest on the abstract, typical-only SRAM
  models and are estimates.
