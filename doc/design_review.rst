=============
Design review
=============

Before design work the specification was reviewed against the requirements alone. Each
case was worked through the specification step by step, and each fault was shown with a
failing case. The architecture's clock, hold and supply closure, written after the
first full pass through routing, was reviewed in the same way. The table keeps the
result: the failing case, its severity, the fix now in the specification (or the reason
for none), and the test or run that covers it. Bench runs are named by their ``+test``
plusarg, and checks by their ``make`` target.

DR-1 to DR-10 come from the review of the specification and DR-11 to DR-14 from the
review of the closure. S-1 to S-5 came from a second reading of the specification, and
S-6 to S-8 were found while the specification was written and the model's checks were
run.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The start crossed into ``smp_clk`` and ``fb_clk`` separately. At a 1.0 ns phase,
       49% of captures got their feedback one sample early, and were either dropped or
       pulled every tap towards its neighbour.
     - high
     - The start crosses into ``smp_clk`` once and the capture level into ``fb_clk``.
       Stamps choose ``d`` or ``d + 1``, and a gap in ``fb_valid`` discards the capture.
     - ``+test=phase`` at ``fb_phase_ps`` 0, 500 and 1000 and the jitter run inside the
       aperture, and ``+test=fb_gap``. All pass (run 012, *First bench runs*).
   * - DR-2
     - ``core_rst_n`` alone after 200 of 512 words left the receiver 200 words off in
       every later stream.
     - high
     - Each word carries its chain, its tap and a first-word flag. ``coef_valid`` stays
       low until the next complete publish.
     - ``+test=coef_reset``, which passes.
   * - DR-3
     - Samples 0 to 6 of a capture lack history, so ``e[0]`` to ``e[6]`` carried the
       response's tail into the gradient and biased the estimate. A model built on the
       same equations hid it.
     - high
     - Negative sample indices read zero and the top forces ``e[n] = 0`` for ``n < 7``.
     - ``model/convergence.py`` against the generating responses, and
       ``+test=workload``. Both pass.
   * - DR-4
     - With one source point per bump the top's drop reached 2.7% at 1.6 W/mm2, above its
       2.25% share.
     - high
     - Each bump is modelled as points under its 16 um pad. The drop is split 0.75% and
       2.25%, and the M8 and M9 straps widen if needed. Each macro gets straps of its own.
     - The sign-off ``ir`` check at both levels. With straps over every macro the
       partition passes at 0.62% on VDD and 0.63% on VSS, estimate (run 019, *Supply grid
       over the macros*), where run 016 failed at 1.90% and 1.92%. The top, measured once
       on the layout of run 017 before its feedback SRAMs had straps and without the
       partitions' current, gave 4.01% and 2.55% (run 019). Its sign-off run on the
       closure layout is recorded in ``runs/023``.
   * - DR-5
     - A 70 um spine offered about 1,914 usable tracks against at least 2,512 wires.
     - medium
     - The spine was widened, and is 130 um since the top's global route (see S-1).
     - The top's global route (run records 008 and 010), with an overflow of 18 at 130 um,
       and the routed top with no overflow and no router DRC violation (run 017).
   * - DR-6
     - Shift constraints put ``scan_clk`` on both partition clock ports at time 0, so about
       260 ``smp_clk`` to ``core_clk`` endpoints per partition lost hold by the pins' real
       difference.
     - medium
     - Trunks matched to 30 ps, the partition's shift constraints apply the difference
       both ways, and ``scan_en`` is left free in the flow. DR-12 widens the difference.
     - Flat crossing hold in shift (``make check-flat-timing-skimmer_cal``) passes at
       +103.1, +62.1 and +36.9 ps at SS, TT and FF, with the pins at most 1.9 ps apart
       (``make check-clocks-skimmer_cal``). The partition's own shift run, with 55 ps
       between the pins, passes at +80.7, +32.8 and +4.5 ps (``make
       check-flat-timing-chain_group``). All from ``make check-implementation`` at commit
       ``271adcb``. Run 017 failed at -24.2 ps at FF with the pins 51 ps apart.
   * - DR-7
     - Two snapshots and the initial values need 9,216 bits in an 8,192-bit SRAM. With one
       bank, a stalled stream or an APB read met a publish and saw a torn set.
     - medium
     - Initial values go into the working registers, and both banks are snapshots. A
       publish takes a free bank or is skipped and counted.
     - ``+test=snapshots``, with ``coef_ready`` low from before the first publish and an
       APB hold kept across a publish. It passes.
   * - DR-8
     - ``smp_rst_n`` alone left a FIFO pointer behind a closed clock gate, so the next
       capture was stored five samples late.
     - medium
     - Gated groups hold only data registers without reset.
     - ``+test=min_resets`` from a random start state and ``+test=reset_sweep``, and the
       four-state reset check ``make sim-reset-x`` (run 014, *Four-state reset check*).
       All pass.
   * - DR-9
     - With the filter one sample ahead, one slot (13 cycles at ``L = 5``) could not hold
       the pipeline and the 8-cycle loop, and 32 lane cycles a pass went idle.
     - medium
     - The filter runs two samples ahead, and the whole loop is budgeted inside the gap.
     - ``model/schedule.py`` at 1 to 5 lanes, and ``+test=workload``, which reports
       ``pass_cycles`` 20,480 at ``L = 2``. Both pass.
   * - DR-10
     - Timed from the clock pin, the coefficient port's registers looked 120 to 190 ps late
       against 370 ps.
     - medium
     - Port budgets count from the mean arrival at the port registers, which sit at their
       pins within 5% of the period.
     - Flat setup and hold on every port at SS, TT and FF in both modes, with every port
       reference outside the partition copies (``make check-flat-timing-skimmer_cal`` at
       commit ``271adcb``), which pass. The sign-off port items on the closure layout are
       recorded in ``runs/023``. Run 018 failed ``pt_in`` hold at -95.7 ps at SS. DR-13
       narrows the window.
   * - DR-11
     - The insertion budget brought the partition pins and the top's leaf buffers to the
       same point. The partitions' registers then arrive 250 ps later and the top's after
       one leaf stage of about 75 ps, 175 ps apart against the 120 ps block skew. At FF a
       top output register into a partition input register misses hold by about 85 ps,
       and ``pt_out`` and ``coef_data`` miss flat by about 79 ps.
     - high
     - Each leaf tap of the top gets a delay segment equal to the partition's internal
       latency at each corner, built of the same buffer types.
     - The own clock check's skew between the top's and the partitions' registers
       (``make check-clocks-skimmer_cal``), 41.5, 36.7 and 34.9 ps on ``core_clk`` at SS,
       TT and FF, and flat hold at FF (``make check-flat-timing-skimmer_cal``), +11.41 ps
       in ``func`` and +5.23 ps in ``shift``. Both pass at commit ``271adcb`` (run 022,
       *Top clock structure*). On the stock tree of run 017 flat hold at FF was -71.8 ps.
   * - DR-12
     - The two clock pins of a partition part at the ``scan_clk`` buffer at the spine
       centre, with about 245 ps of trunk at SS not common. Its 5% derates add 24.5 ps at
       SS, 17.5 at TT and 13.5 at FF that the partition's own run never sees. With the
       full 30 ps match and the partition's +1.4 ps worst hold, flat slack is -23 ps at SS.
     - high
     - The partition's shift constraints assume the match plus that OCV, about 55 ps, and
       are repaired against it. Two test-clock muxes at each partition's pin pair on one
       ``scan_clk`` branch are the alternative, an RTL change that this finding justifies.
     - Flat crossing hold in shift at SS, TT and FF (``make
       check-flat-timing-skimmer_cal``), +103.1, +62.1 and +36.9 ps, and the pin pair
       (``make check-clocks-skimmer_cal``), +1.9, +1.2 and -1.0 ps against 30 ps. Both pass
       at commit ``271adcb``. The first fix was taken, and the muxes at the pins were not
       needed. Run 017 gave -30.1, -22.0 and -24.2 ps with 51 ps between the pins.
   * - DR-13
     - With each bank of port registers on its own branch, about 249 ps is not common with
       the reference at FF, 24.9 ps of OCV. An input bank then has about +1 ps at zero
       offset and an output bank about +18 ps. R2 40 ps early, inside the 5% window,
       misses ``pt_out`` hold by about 22 ps on 2,048 bits, and the coefficient bank 20 ps
       late misses ``coef_ready`` hold by about 20 ps.
     - medium
     - Each bank's window is set from FF hold against all three references: the top's own
       run, flat timing and shift. One delay cell goes on ``coef_ready``, and one delay
       cell per ``pt_in`` bit (about 120 um2) is the fallback, which the layout uses with
       the input bank 95 ps early. The repairs time every port against each corner's own
       reference register too.
     - Port hold at FF in flat timing and in shift (``make
       check-flat-timing-skimmer_cal``), +11.41 and +5.23 ps at worst, with the port
       references outside every partition copy. Both pass at commit ``271adcb``. The port
       items of the top's own run on the closure layout are recorded in ``runs/023``.
   * - DR-14
     - 7% of cell area with the other cells of runs 015 and 017 is 0.07 / 0.93 x 7,277.1 =
       547.7 um2 at the top (about 5,460 cells of 0.1003 um2) and 625.4 um2 in a
       partition (about 7,490 of 0.0835 um2). The 6,000 and 8,000 cells first allowed
       would be 7.6% and 7.4%.
     - low
     - The allowance is stated in um2 per level and taken from each layout's other cells,
       and every repair counts against it.
     - The hold-share check per level and corner (``make check-hold-share-chain_group``
       and ``-skimmer_cal``) passes at commit ``271adcb``: 2.82% (238.6 of 618.7 um2
       allowed) in the partition and 5.69% (361.0 of 450.0 um2) at the top, at SS, TT and
       FF. Runs 015 and 017 gave 5.22% and 20.89%.
   * - S-1
     - The feedback SRAMs were rotated by 90 degrees, which ASAP7 cannot build although the
       abstracts pass. Upright in a 100 um spine they leave 2,078 tracks for 2,512 wires.
     - high
     - Macros only at R0, R180, MX or MY. The SRAMs stand upright side by side. The spine
       was set at 120 um (at least 115.9 um), and is 130 um since the top's global route,
       giving a 614.56 x 384.08 um die.
     - The floorplan check of macro orientation, which passes at both levels, and the
       top's global route (run record 008, *Spine height and feedback SRAM position*).
   * - S-2
     - A stream stalled until the next publish resumed while the partition wrote the other
       bank, and both needed the single SRAM port. A fixed-latency streamer would send a
       wrong word.
     - high
     - Reads win with a fixed 3-cycle latency, and a publish write waits and retries. A
       publish not ended before the next update sets the fault.
     - ``+test=snapshots``, with a held stream released while a publish overwrites the
       newest bank. It passes.
   * - S-3
     - No fixed stamp threshold works at every phase. One that separates two clusters at
       one phase splits the single cluster of another, and ``d`` then changes at random.
     - high
     - The stamp difference, its range and the sample positions are readable, and a
       procedure sets ``d`` and the threshold together after each clock start.
     - ``+test=phase`` at 0, 500 and 1000 ps and inside the aperture, following the
       procedure. All pass.
   * - S-4
     - A publish overwrote the newest bank while a stream held the other, and a new reader
       took the bank half-written and mixed two publishes.
     - medium
     - A publish owns its bank until all eight partitions finish. A reader takes the other
       complete bank or waits.
     - ``+test=snapshots``, with an APB hold aimed into the last publish. It passes.
   * - S-5
     - A window that started with ``fb_valid`` low and opened at the first valid word was
       accepted several samples late.
     - high
     - The window is the 512 ``fb_clk`` cycles after the synchronized start, and
       ``fb_valid`` low in any of them, the first included, discards the capture.
     - ``+test=fb_gap``, with ``fb_valid`` low before and at the window's first cycle. It
       passes.
   * - S-6
     - The stamp difference was first taken as the fb stamp minus the tx stamp, which gives
       ``d + 1`` to late windows, although they need the smaller offset.
     - high
     - The difference is the tx stamp minus the fb stamp.
     - The jitter run of ``+test=phase`` inside the aperture, which checks the chosen
       offset. It passes.
   * - S-7
     - A capture whose window never arrives (``fb_clk`` stopped or in reset) kept the block
       busy for ever, and one ended early could hand its window to the next capture.
     - medium
     - A capture timeout of 2,816 cycles, ``STATUS.BUSY`` held until the window ends, and a
       core reset that ends the capture in every domain.
     - ``+test=resets``, with ``fb_rst_n`` during the window, and ``+test=reset_sweep``.
       Both pass.
   * - S-8
     - At ``L = 3`` and 5 the lanes straddle two matrix words in one cycle, and at ``L = 5``
       the decorrelation order needs up to 27 words held at once, against one
       register-file read a cycle.
     - low
     - ``L = 2`` was chosen by trial synthesis. The RTL supports 1, 2 and 4 lanes, and 3
       and 5 would need another decorrelation order first.
     - ``model/schedule.py``, which fails the matrix check at ``L = 5`` and passes ``L = 3``
       only with a second held word.

Cases checked and found sound
=============================

These cases were worked through in the same way and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Result
   * - The capture buffer, the register file and the working copy against the lanes' reads
     - They sustain four lanes.
   * - The decorrelation and next-block filter orders at the block boundary
     - Margin left at every lane count that the RTL supports.
   * - The error loop across the spine from the farthest partition
     - Five hops, each of up to about 260 um within one 740.7 ps cycle.
   * - The sample FIFO at full rate
     - Depth 8 does not overflow.
   * - Partition area, SRAM fit and pin sides, 12 um channels, north-edge pin count, SRAM
       access time, each level's cells against the sign-off capacity
     - All fit.
   * - Hold cells for the SRAM inputs
     - An estimated 40 to 47% of a partition's 7%, tight but not shown to fail.
   * - One delay cell per crossing endpoint in shift at FF
     - About 17 ps is needed, which one cell gives.
   * - Trees padded with buffers, from SS to FF
     - They drift by 5 to 16 ps.
   * - The macro strap fix in the partition
     - Near 3 mV against the 5.25 mV allowed (estimate). Run 019 measured 4.36 mV, at a
       clock leaf buffer beside a capture SRAM.
   * - The insertion total
     - Within 650 ps, with the port-to-root segment about 20 ps over its 150 ps and taking
       part of the reserve. The layout gives 560.8 ps on ``core_clk`` at SS.

Runs so far
===========

The model's checks, the bench regression, the four-state reset check, both levels
through routing and GDS, and a whole sign-off run of each level on the first full pass
have been made. After it the closure was built and checked. The run records are listed
in the run index.

* ``model/convergence.py`` passes (DR-3). Over 20 random sequences the relative error of
  the estimate against the generating responses is -41.2 dB at worst, against a bound of
  -37 dB. Without the ``e[n] = 0`` rule it is -33.0 dB at best.
* ``model/schedule.py`` passes the loop and throughput checks at 1 to 5 lanes (DR-9), with a
  loop margin of 49 cycles at ``L = 2``. It fails the matrix check at ``L = 5`` (S-8).
* The 12 runs of the bench regression pass in the simulator (run record 012). The sign-off
  bench runs ``workload``, ``registers`` and ``phase`` at ``fb_phase_ps=0``.
* The four-state reset check passes on the RTL and on the synthesized top (run record 014).
* On the first full pass the partition's sign-off run passed every check but ``ir`` and
  ``record`` (run record 016), and the top's all but ``electrical``, ``slack``,
  ``power``, ``ir`` and ``levels`` (run record 018).
* The macro straps and the bump sources (run 019), the ECO stage after routing at both
  levels (run 020) and the scripted clock structure of the partition and the top (runs
  021 and 022) answer those misses.
* The partition's whole sign-off run on the closure layout gives SIGNOFF PASS with 29
  checks passed. Its figures are in ``runs/signoff.csv``.
* ``make check-implementation`` at commit ``271adcb`` passes every check of both levels
  (DR-6, DR-10 to DR-14).
* Continuous integration proves each routed netlist equal to the RTL.

Still open on the closure layout: the top's whole sign-off run, which is in progress,
with its ``ir`` check (DR-4). Its figures are recorded in ``runs/023``.
