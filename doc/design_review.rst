=============
Design review
=============

Before design work the specification was reviewed against the requirements alone.
Each case below was worked through the specification step by step, and each fault was
shown with a failing case. The table keeps the result: the failing case, its
severity, the fix now in the specification (or the reason for none), and the test or
run that covers it. Bench runs are named by their ``+test`` plusarg.

R1 to R10 come from the first review and R11 to R15 from a second one. R16 to R18
were found while the specification was written and the model's checks were run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The start crossed into ``smp_clk`` and ``fb_clk`` separately. At a 1.0 ns phase, 49% of captures got their feedback one sample early, and were either dropped or pulled every tap towards its neighbour.
     - high
     - The start crosses into ``smp_clk`` once and the capture level into ``fb_clk``. Stamps choose ``d`` or ``d + 1``, and a gap in ``fb_valid`` discards the capture.
     - ``+test=phase`` at ``fb_phase_ps`` 0, 500 and 1000 and the jitter run inside the aperture, and ``+test=fb_gap``. All pass.
   * - R2
     - ``core_rst_n`` alone after 200 of 512 words left the receiver 200 words off in every later stream.
     - high
     - Each word carries its chain, its tap and a first-word flag. ``coef_valid`` stays low until the next complete publish.
     - ``+test=coef_reset``, which passes.
   * - R3
     - Samples 0 to 6 of a capture lack history, so ``e[0]`` to ``e[6]`` carried the response's tail into the gradient and biased the estimate. A model built on the same equations hid it.
     - high
     - Negative sample indices read zero and the top forces ``e[n] = 0`` for ``n < 7``.
     - ``model/convergence.py`` against the generating responses, and ``+test=workload``. Both pass.
   * - R4
     - With one source point per bump the top's drop reached 2.7% at 1.6 W/mm2, above its share.
     - high
     - Each bump is modelled as points under its 16 um pad. The drop is split 0.75% and 2.25%, and the M8 and M9 straps widen if needed.
     - Not run: the IR check at both levels with the workload's power.
   * - R5
     - A 70 um spine offered about 1,914 usable tracks against at least 2,512 wires.
     - medium
     - Spine widened to 120 um (see R11), and to 130 um after the top's global route.
     - The top's global route (run records 008 and 010): 2,951 nets at the busiest cut and an overflow of 18 at 130 um. Detailed routing has not been run.
   * - R6
     - Shift constraints put ``scan_clk`` on both partition clock ports at time 0, so about 260 ``smp_clk`` to ``core_clk`` endpoints per partition lost hold by the pins' real difference.
     - medium
     - Trunks matched to 30 ps, the partition's shift constraints apply 30 ps both ways, and ``scan_en`` is left free in the flow.
     - Not run: flat timing of the top in shift at the fast corner, and the partition's shift run.
   * - R7
     - Two snapshots and the initial values need 9,216 bits in an 8,192-bit SRAM. With one bank, a stalled stream or an APB read met a publish and saw a torn set.
     - medium
     - Initial values go into the working registers, and both banks are snapshots. A publish takes a free bank or is skipped and counted.
     - ``+test=snapshots``, with ``coef_ready`` low from before the first publish and an APB hold kept across a publish. It passes.
   * - R8
     - ``smp_rst_n`` alone left a FIFO pointer behind a closed clock gate, so the next capture was stored five samples late.
     - medium
     - Gated groups hold only data registers without reset.
     - ``+test=min_resets`` from a random start state and ``+test=reset_sweep``, both in the four-state simulator. Both pass.
   * - R9
     - With the filter one sample ahead, one slot (13 cycles at ``L = 5``) could not hold the pipeline and the 8-cycle loop, and 32 lane cycles a pass went idle.
     - medium
     - The filter runs two samples ahead, and the whole loop is budgeted inside the gap.
     - ``model/schedule.py`` at 2 to 5 lanes, and ``+test=workload``, which reports ``pass_cycles`` 20,480 at ``L = 2``. Both pass.
   * - R10
     - Timed from the clock pin, the coefficient port's registers looked 120 to 190 ps late against 370 ps.
     - medium
     - Port budgets count from the mean arrival at the port registers, which sit at their pins within 5% of the period.
     - Not run: the port budget and clock checks after the clock tree.
   * - R11
     - The feedback SRAMs were rotated by 90 degrees, which ASAP7 cannot build although the abstracts pass. Upright in a 100 um spine they leave 2,078 tracks for 2,512 wires.
     - high
     - Macros only at R0, R180, MX or MY. The SRAMs stand upright side by side. The spine was set at 120 um (at least 115.9 um), and is 130 um since the top's global route, giving a 614.56 x 384.08 um die.
     - The floorplan check of macro orientation, which passes at both levels, and the top's global route (run record 008).
   * - R12
     - A stream stalled until the next publish resumed while the partition wrote the other bank, and both needed the single SRAM port. A fixed-latency streamer would send a wrong word.
     - high
     - Reads win with a fixed 3-cycle latency, and a publish write waits and retries. A publish not ended before the next update sets the fault.
     - ``+test=snapshots``, with a held stream released while a publish overwrites the newest bank. It passes.
   * - R13
     - No fixed stamp threshold works at every phase. One that separates two clusters at one phase splits the single cluster of another, and ``d`` then changes at random.
     - high
     - The stamp difference, its range and the sample positions are readable, and a procedure sets ``d`` and the threshold together after each clock start.
     - ``+test=phase`` at 0, 500 and 1000 ps and inside the aperture, following the procedure. All pass.
   * - R14
     - A publish overwrote the newest bank while a stream held the other, and a new reader took the bank half-written and mixed two publishes.
     - medium
     - A publish owns its bank until all eight partitions finish. A reader takes the other complete bank or waits.
     - ``+test=snapshots``, with an APB hold aimed into the last publish. It passes.
   * - R15
     - A window that started with ``fb_valid`` low and opened at the first valid word was accepted several samples late.
     - high
     - The window is the 512 ``fb_clk`` cycles after the synchronized start, and ``fb_valid`` low in any of them, the first included, discards the capture.
     - ``+test=fb_gap``, with ``fb_valid`` low before and at the window's first cycle. It passes.
   * - R16
     - The stamp difference was first taken as the fb stamp minus the tx stamp, which gives ``d + 1`` to late windows, although they need the smaller offset.
     - high
     - The difference is the tx stamp minus the fb stamp.
     - The jitter run of ``+test=phase`` inside the aperture, which checks the chosen offset. It passes.
   * - R17
     - A capture whose window never arrives (``fb_clk`` stopped or in reset) kept the block busy for ever, and one ended early could hand its window to the next capture.
     - medium
     - A capture timeout of 2,816 cycles, ``STATUS.BUSY`` held until the window ends, and a core reset that ends the capture in every domain.
     - ``+test=resets``, with ``fb_rst_n`` during the window, and ``+test=reset_sweep``. Both pass.
   * - R18
     - At ``L = 5`` the decorrelation order needs up to 27 matrix words at once, against one register-file read a cycle.
     - low
     - ``L = 2`` was chosen by trial synthesis, so ``L = 5`` is not used. It would need another decorrelation order first.
     - ``model/schedule.py``, which fails the matrix check at ``L = 5`` only.

Runs so far
===========

The model's checks, the bench regression and the first layout runs have been made.
The run records are listed in the run index.

* ``model/convergence.py`` passes (R3). Over 20 random sequences the relative error
  of the estimate against the generating responses is -41.2 dB at worst, against a
  bound of -37 dB. Without the ``e[n] = 0`` rule it is -33.0 dB at best.
* ``model/schedule.py`` passes the loop and throughput checks at 2 to 5 lanes (R9),
  with a loop margin of 49 cycles at ``L = 2``. It fails the matrix check at ``L = 5``
  (R18).
* The 12 runs of the bench regression pass in the four-state simulator (run record
  012, *First bench runs*). The sign-off bench runs ``workload``, ``registers`` and
  ``phase`` at ``fb_phase_ps=0``.
* The top's global route with a 130 um spine has an overflow of 18 (run records 008
  and 010).
* The floorplan check passes at both levels, the top's own 16 scan chains included
  (run record 013).

Not run yet: the IR check at either level (R4), flat timing in shift at the fast
corner and the partition's shift run (R6), the port budget and clock checks after the
clock tree (R10), hold at any corner, detailed routing, coverage and mutants.
