=========================
Skimmer-CAL specification
=========================

Skimmer-CAL calibrates the 64 transmit chains of a massive-MIMO radio from live
traffic. The observation receiver returns the coupled sum of all chains, and the
block identifies each chain's response (8 complex taps) from that sum and from the
baseband samples that pass through it on their way from the DFE to the converters.
No pilot is needed.

The block is built in ASAP7 at 1.35 GHz as the top level ``skimmer_cal``, which
holds eight copies (``u_group0`` to ``u_group7``) of one hardened partition,
``chain_group``. Each partition serves 8 chains, so chain ``8p + c`` is chain ``c``
of partition ``p``. The ports, the register map and the partition's interface are
given in the interface specification.

This document describes release 1.2. Release 1.0 is the signed-off design, and
release 1.0.1 added tests to it without changing the design. Release 1.1 adds an
interrupt for partition faults and fixes two bugs of the top's control logic, by a
functional ECO on the routed top of release 1.0. Release 1.2 fixes a bug of the
partition, which took error words while no pass ran, by a functional ECO on the
routed partition of release 1.0, and keeps release 1.1's top. The synthesis and
layout figures in this document are those of release 1.0. The interface
specification lists the changes (*Changes from release 1.0* and *Changes in release
1.2*).

Function
========

The block models the feedback as::

    y[n] = sum over chains m = 0..63 and taps k = 0..7 of h_m[k] x_m[n - k]

where ``x_m`` is the transmit baseband of chain ``m`` and ``h_m`` its response. The
estimates adapt by block least mean squares over blocks of 16 samples. Before each
update a partition decorrelates its gradient across its 8 chains with an 8x8 complex
matrix ``D``, which you write. The update is exact block LMS. All 64 updates of a
block use that block's gradients, and the next block is filtered with the updated
coefficients.

One calibration step has two parts:

1. A capture stores 256 consecutive transmit samples of all 64 chains in the
   partitions and a window of 512 feedback samples at the top.
2. The block then runs ``CONFIG.PASSES`` passes over the stored capture. A pass runs
   16 blocks over samples 0 to 255 and starts from the coefficients left by the
   previous pass. After every pass the 64 coefficients of each partition are
   published as a snapshot, and the top streams each new snapshot set on the
   coefficient port.

For each sample ``n`` of a pass, partition ``p`` sends its partial estimate
``yhat_p[n]`` (64 complex MACs) to the top. The top returns the error::

    e[n] = y[n + d'] - sum over p of yhat_p[n]

where ``d'`` is the feedback offset chosen for the capture. Each partition then
accumulates the gradient ``g_c[k] += e[n] conj(x_c[n - k])`` (64 MACs). At the end of
a block it forms ``g'_c[k] = sum over c' of D[c][c'] g_c'[k]`` (512 MACs) and updates
``h_c[k] += mu g'_c[k]``, with ``mu = 2^-MU_SHIFT``.

Samples before the capture
--------------------------

The capture holds samples 0 to 255 only, so the first seven samples of a capture lack
part of their history. Reads of negative sample indices return zero. The feedback,
however, still contains the response's tail from those missing samples, so ``e[0]``
to ``e[6]`` would carry that tail into the gradient on every pass and the estimate
would settle away from the true response. The top therefore forces ``e[n] = 0`` for
``n < 7``. Every pass adapts on samples 7 to 255, and the early samples still take
their slots in the schedule.

Number formats
==============

All quantities are two's complement, with I and Q held separately. A value is the
stored integer divided by its scale.

+-------------------------------------+------+-------+-------------------------------+
| Quantity                            | Bits | Scale | Range                         |
+=====================================+======+=======+===============================+
| ``x_c[m]``, transmit sample         | 16   | 2^15  | [-1, 1)                       |
+-------------------------------------+------+-------+-------------------------------+
| ``y[j]``, feedback sample           | 16   | 2^15  | [-1, 1)                       |
+-------------------------------------+------+-------+-------------------------------+
| ``h_c[k]``, coefficient             | 24   | 2^22  | [-2, 2)                       |
+-------------------------------------+------+-------+-------------------------------+
| ``yhat_p[n]``, partial estimate     | 24   | 2^15  | [-256, 256)                   |
| (psum)                              |      |       |                               |
+-------------------------------------+------+-------+-------------------------------+
| ``e[n]``, error                     | 18   | 2^15  | [-4, 4)                       |
+-------------------------------------+------+-------+-------------------------------+
| ``g_c[k]``, gradient accumulator    | 24   | 2^15  | [-256, 256)                   |
+-------------------------------------+------+-------+-------------------------------+
| ``D[c][c']``, decorrelation entry   | 18   | 2^16  | [-2, 2)                       |
+-------------------------------------+------+-------+-------------------------------+
| ``MU_SHIFT``                        | 4    |       | 0 to 15, ``mu = 2^-MU_SHIFT`` |
+-------------------------------------+------+-------+-------------------------------+

``sat_N(v)`` clamps ``v`` to ``[-2^(N-1), 2^(N-1) - 1]``, and ``>>>`` is an arithmetic
shift. Sums marked exact are formed at full width with no rounding.

Filter, partition ``p``, sample ``n``::

    aI = sum over c, k of ( hI_c[k] xI_c[n-k] - hQ_c[k] xQ_c[n-k] )     exact
    aQ = sum over c, k of ( hI_c[k] xQ_c[n-k] + hQ_c[k] xI_c[n-k] )     exact
    psumI = sat_24( (aI + 2^21) >>> 22 )                                 Q likewise

Error, top, sample ``n``::

    n < 7:   eI = eQ = 0
    n >= 7:  eI = sat_18( yI[n + d'] - sum over p of psumI_p[n] )        sum exact, Q likewise

Gradient, every ``c`` and ``k``, with ``t`` exact::

    tI = eI xI_c[n-k] + eQ xQ_c[n-k]
    tQ = eQ xI_c[n-k] - eI xQ_c[n-k]
    first sample of a block:  g_c[k] = (t + 2^14) >>> 15                 I and Q separately
    other samples:            g_c[k] = g_c[k] + ((t + 2^14) >>> 15)

Because ``|t| <= 2^33``, each term fits 20 bits and 16 terms fit 24 bits, so the
accumulator never saturates.

Decorrelation and update, end of every block, every ``c`` and ``k``::

    sI = sum over c' of ( DI[c][c'] gI_c'[k] - DQ[c][c'] gQ_c'[k] )     exact
    sQ = sum over c' of ( DI[c][c'] gQ_c'[k] + DQ[c][c'] gI_c'[k] )     exact
    h_c[k] = sat_24( h_c[k] + ((s + 2^(8 + MU_SHIFT)) >>> (9 + MU_SHIFT)) )

The shift of ``9 + MU_SHIFT`` converts ``s`` (scale 2^31) to the coefficient scale
(2^22) and applies ``mu``.

Capture and feedback window
===========================

You start a capture by writing ``CTRL.START`` while ``STATUS.BUSY`` is 0. The
capture runs as follows:

1. The top sends ARM to all partitions, then sends the start into ``smp_clk`` once,
   as a toggle through one synchronizer.
2. In ``smp_clk`` the capture controller drives ``tap_capture`` high for 256
   consecutive cycles, through pipelines of equal depth, so every partition takes the
   same 256 samples, and holds a capture level high for the 256 cycles. It latches its
   free-running sample counter at the first captured sample (``TX_POSITION``). The
   counter reads 0 at the third rising edge after the first edge at which
   ``smp_rst_n`` is high, which is the latency of the reset synchronizer, and counts
   ``smp_clk`` cycles from there. Sample ``s`` is the ``pt_in`` word sampled at the
   edge at which the counter takes the value ``s``, so sample 0 is the word sampled at
   that third edge.
3. Each partition writes the 256 words through its sample FIFO into its capture
   buffer at addresses 0 to 255.
4. The capture level crosses into ``fb_clk`` through one synchronizer. Its rising
   edge there opens the feedback window, which is the 512 ``fb_clk`` cycles that
   follow. The feedback sample counter starts from 0 after ``fb_rst_n`` and numbers
   the ``fb_data`` words in the same way. ``FB_POSITION`` latches it in the window's
   first cycle.
5. Every cycle of the window pushes ``fb_valid`` and ``fb_data`` into the feedback
   FIFO, and the core side writes the 512 words into the two feedback SRAMs
   (word ``j`` to macro ``j / 256``).

The window is fixed by the synchronized start alone, and ``fb_valid`` does not move
it. If ``fb_valid`` is low in any of the 512 cycles, the first cycle included, the
capture is discarded. A late first word would otherwise be taken as the window's
start, and the capture would be accepted misaligned by several samples, beyond what
the choice between ``d`` and ``d + 1`` can correct.

The top decides when the window's last word is in. A capture is accepted when every
partition has written its 256 words and the window is complete with ``fb_valid``
high throughout. An accepted capture sets ``IRQ_STATUS`` bit 0, updates the stamp and
position registers and, if ``CONFIG.PASSES`` is not 0, starts the passes. A
discarded capture increments the discard count in ``COUNTS``, sets ``STATUS`` bit 9
and ``IRQ_STATUS`` bit 1, and returns the block to idle.

A capture also ends if it is not complete 2,816 core cycles (1,024 samples) after the
top sends ARM. It is then discarded and counted in the same way, and the top sends
ABORT to the partitions. This covers a feedback or sample clock that is stopped or
held in reset. An ordinary capture completes in about 520 samples (the start
crossing, the synchronizer into ``fb_clk`` and the 512 window samples), or 1,430 core
cycles, and a window opened late by a reset ends before the timeout.

The top sends ARM only once the previous capture's 256 samples are in the partitions'
sample FIFOs, its feedback window has ended and neither ``smp_rst_n`` nor ``fb_rst_n``
is seen in reset, and until then ``CTRL.START`` waits with ``STATUS.BUSY`` at 1. After
a capture that ended early, by ABORT, a discard or the timeout, a ``CTRL.START``
therefore waits until the old capture would have completed, about 520 samples after
its ARM while both clocks run. A ``CTRL.START`` that is still waiting 2,816 core cycles
after the core took it is discarded and counted in the same way, without ARM.

Feedback offset
===============

``smp_clk`` and ``fb_clk`` run at the same rate with a fixed, unknown phase. Because
the start reaches ``fb_clk`` from the ``smp_clk`` capture level through one
synchronizer, the window opens a fixed number of samples after the first captured
sample. The offset ``d`` in ``FB_OFFSET`` absorbs this distance together with the
latency of the radio path.

When the phase falls inside the synchronizer's aperture, the window can open one
sample later in some captures than in others. The top detects this by stamping two
events with a free-running core cycle counter: the write of capture word 0 in
``u_group0`` (tx stamp) and the write of feedback word 0 (fb stamp). The stamp
difference is::

    diff = tx stamp - fb stamp                              signed 16 bits
    d'   = FB_OFFSET.D + 1    if diff > STAMP_THRESH
    d'   = FB_OFFSET.D        otherwise

A window that opens early holds the echo of each transmit sample at an index one
higher, so it needs ``d + 1``. Its fb stamp is earlier, so its difference is larger. The
reset value of ``STAMP_THRESH`` (0x7FFF) never selects ``d + 1``. The chosen offset
is fixed when the capture is accepted and applies to all its passes. ``STATUS`` bit
10 shows whether it was ``d + 1``.

Stamp spread
------------

One sample is ``1350 / 491.52``, about 2.75 core cycles. ``core_clk`` is asynchronous to
both sample clocks, so a stamp difference whose true value is, for example, -7.37
cycles reads -8 in 37% of captures and -7 in the rest. At a fixed phase outside the
aperture every reading therefore falls on two adjacent values. Inside the aperture
the readings form two such clusters, one sample (2.75 cycles) apart, for example
-10 and -9 for the late window and -7 and -6 for the early one. The clusters never
share a value, but they can be adjacent.

No fixed threshold serves every phase. A threshold between the two clusters of one
phase falls inside the single cluster of another phase, and there it would switch
between ``d`` and ``d + 1`` at random although nothing moved. You must therefore
set ``d`` and the threshold together, from captures at the phase that the clocks
actually have.

Setting the offset and the threshold
------------------------------------

Repeat this procedure after every start of ``smp_clk`` or ``fb_clk`` and after every
``smp_rst_n`` or ``fb_rst_n``, because each of these changes the phase or the sample
counters. A ``core_rst_n`` alone changes neither, so you only write back the values
found before.

You need the latency ``K`` of the radio path in counter terms. The echo of the
transmit sample that the ``smp_clk`` counter numbers ``s`` arrives on ``fb_data`` in
the ``fb_clk`` cycle that the feedback counter numbers ``s + K`` (modulo 2^16). ``K``
depends on the radio's latency and on when each reset ended. The block cannot measure
it, so the SoC provides it.

1. Write ``CONFIG.PASSES = 0``, so that captures run without passes, write
   ``STAMP_THRESH = 0x7FFF`` and write ``CTRL.CLEAR_STAMPS``.
2. Run at least 32 captures. After each accepted one, read ``STAMP_LAST``,
   ``TX_POSITION`` and ``FB_POSITION``. The position difference
   ``P = FB_POSITION - TX_POSITION`` (modulo 2^16) counts whole samples and has no
   core-clock spread.
3. If every capture gives the same ``P``, the phase is outside the aperture. Leave
   ``STAMP_THRESH`` at 0x7FFF and write ``FB_OFFSET.D = K - P``. A ``STAMP_LAST``
   spread over two adjacent values is normal here and must not be split by a
   threshold.
4. If ``P`` takes two values, ``P0`` and ``P0 + 1``, the captures with ``P0 + 1`` had
   the late window. Write ``FB_OFFSET.D = K - P0 - 1`` and set ``STAMP_THRESH`` to
   the largest ``STAMP_LAST`` of the late captures. Check that every early capture
   read above it.
5. Restore ``CONFIG.PASSES``.

``D`` must lie between 0 and 255 and, when a threshold is set, ``D + 1`` may reach
256, which the 512-sample window still covers. With 32 captures a late or early
cluster that occurs in 10% of captures is seen with a probability of 97%. While you
run passes, watch ``STAMP_RANGE`` (after ``CTRL.CLEAR_STAMPS``). A spread beyond the
clusters found, or beyond two adjacent values with the threshold at 0x7FFF, means
that the phase has moved, and you must repeat the procedure.

Pass schedule
=============

A partition has ``L = 2`` complex MAC lanes, chosen by trial synthesis (see the lane
count below). A slot is one sample's 64 MACs and takes ``64 / L`` cycles, 32 at
``L = 2``. The filter runs two samples ahead of the gradient, and each block ends
with the decorrelation (DEC, 512 MACs)::

    F0 F1 F2 G0 F3 G1 F4 G2 ... F15 G13 G14 G15 DEC

A block takes ``2560 / L`` cycles and a pass ``40960 / L`` cycles. The passes of one
capture run back to back with no idle lane cycle.

The orders inside the slots are:

* F and G slots are k-major. The lanes share ``k`` and differ in ``c``, so each
  cycle reads one capture-buffer word of one macro (word ``a`` of the first macro
  holds chains 0 to 3, of the second chains 4 to 7).
* DEC visits the taps in ascending groups of ``k``. Within a group the lanes share
  ``c`` and ``c'``, so each cycle reads one register-file word ``D[c][c']``, and they
  differ in ``k``. The next block's filter also starts at ``k = 0``, so it meets the
  taps that were updated first. At ``L = 2`` the first filter read of the last
  updated tap (``h_7[4]``) comes 21 cycles after its last DEC MAC, enough for an
  update pipeline of 7 cycles with 14 to spare (3 to spare at ``L = 4``).

The schedule check in the reference model (``model/schedule.py``) verifies these
orders cycle by cycle at 2 to 5 lanes. At ``L = 5`` the lanes do not divide the tap
groups, and the order above would need up to 27 matrix words held at once, so
``L = 5`` needs another decorrelation order before it is used.

Lane count
----------

The specification sets ``L`` to the value whose partition comes nearest 38,000 cells.
Trial synthesis (run record 001, *Trial synthesis of the partition*) gave these
results.

+---+-------------+-------------------------------+--------------------------+----------------+
| L | Cells       | Reference model               | RTL decorrelation order  | Outcome        |
+===+=============+===============================+==========================+================+
| 2 | 42,370      | passes                        | supported                | chosen         |
+---+-------------+-------------------------------+--------------------------+----------------+
| 3 | not run     | passes                        | not supported            | not used       |
+---+-------------+-------------------------------+--------------------------+----------------+
| 4 | 59,332      | passes                        | supported                | 56% above plan |
+---+-------------+-------------------------------+--------------------------+----------------+
| 5 | not run     | fails the matrix read rate    | not supported            | not used       |
+---+-------------+-------------------------------+--------------------------+----------------+

The RTL supports 1, 2 and 4 lanes, and 3 and 5 are rejected. In DEC the lanes take
``L`` consecutive taps of one matrix word ``D[c][c']``, which only works when ``L``
divides the 8 taps. At ``L = 3`` and 5 a group of lanes straddles two matrix words in
one cycle, while the register file has one read port. The schedule check
(``model/schedule.py``) passes ``L = 3`` only by allowing a second word to be held,
which the RTL has no register for, and it fails ``L = 5`` on the matrix reads, which
would need up to 27 words held at once. At ``L = 2`` the partition has 11,389
registers and 10,252 um2 of cells and macros, of which 6,926 um2 are standard cells,
and 11.3% of its cells are SLVT.

Error loop
----------

The error of sample ``n`` makes five register-to-register hops through these
registers:

1. the partition output register (``psum``, at the partition's pins),
2. the top input register, at the spine centre beside the adder,
3. adder stage 1,
4. adder stage 2, which is the error register and adds ``y[n + d']``,
5. the top output register for that partition, at its pins,
6. the partition input register.

``err_valid`` therefore reaches the partition input register 5 core cycles after
``psum_valid`` left the partition output register. The loop is budgeted at 8 cycles,
which leaves room for three more registers on the long hops. The longest hops (partition output to top input, error register to top
output) carry only wire, up to about 290 um for the outer partitions (227 um along
the spine and 65 um across it), within one 740.7 ps cycle. In the placed top the
worst of these hops meets ``core_clk`` by 16.7 ps (run record 010), an estimate that
rests on the partition's abstract with ideal clocks.

A sample's last filter MAC and first gradient MAC are at least two slots apart. That
gap must hold the whole loop: a lane pipeline of 6 cycles, the partition output
register, the 8-cycle loop budget and the partition input register, 16 cycles in all.
Each partition keeps a 4-deep queue of received errors and takes one at each G slot.
An empty queue at a G slot, or an overflow, sets the partition's fault. ``STATUS`` bit
11 shows whether any partition has a fault, and its rise sets ``IRQ_STATUS`` bit 6.

.. table:: Loop margin by lane count

   +---+---------------+------------------------------+---------------+-----------------+
   | L | Slot (cycles) | Filter-to-gradient gap       | Loop (cycles) | Margin (cycles) |
   |   |               | (cycles)                     |               |                 |
   +===+===============+==============================+===============+=================+
   | 2 | 32            | 65                           | 16            | 49              |
   +---+---------------+------------------------------+---------------+-----------------+
   | 3 | 21.3          | 43                           | 16            | 27              |
   +---+---------------+------------------------------+---------------+-----------------+
   | 4 | 16            | 33                           | 16            | 17              |
   +---+---------------+------------------------------+---------------+-----------------+
   | 5 | 12.8          | 25                           | 16            | 9               |
   +---+---------------+------------------------------+---------------+-----------------+

The error queue holds at most two words at any lane count.

Throughput
----------

A pass does ``256 x 128 + 16 x 512 = 40,960`` complex MACs, so ``L`` lanes that never
idle take ``40,960 / L`` cycles, 20,480 at ``L = 2`` (15.17 us). The testbench's
sustained workload prints ``FIGURE pass_cycles N``, the cycles between the starts of
two consecutive passes, and ``FIGURE lanes L``. The specification's limit is
``L x pass_cycles <= 40,964``, which allows for rounding when ``L`` does not divide
the work. The sign-off bench's workload run reports ``pass_cycles = 20480`` and
``lanes = 2``, so ``L x pass_cycles = 40,960`` (run record 012, *First bench runs*).

+---+-------------+-----------------+
| L | pass_cycles | L x pass_cycles |
+===+=============+=================+
| 2 | 20,480      | 40,960          |
+---+-------------+-----------------+
| 3 | 13,654      | 40,962          |
+---+-------------+-----------------+
| 4 | 10,240      | 40,960          |
+---+-------------+-----------------+
| 5 | 8,192       | 40,960          |
+---+-------------+-----------------+

Coefficient snapshots
=====================

Each partition keeps its working coefficients in registers, which feed the lanes.
You write initial values into them through ``COEF_ADDR``, ``COEF_I`` and ``COEF_Q``.
A core reset clears them to zero, which is also a valid starting point.

The snapshots live in one single-port SRAM per partition, which holds two banks of 64
taps. After every pass the top issues PUBLISH, and each partition copies its 64
working taps, as they are when the command is taken, into the chosen bank. The top
keeps the state of both banks (complete, being written, held by the streamer, held by
an APB hold, and which is newest) and applies these rules:

* A publish takes a bank that no reader holds and that is not being written, and
  prefers the bank that is not the newest complete one. When no bank is complete, as
  after ``core_rst_n``, it takes bank 0. If both banks are held, the publish is
  skipped, counted in ``COUNTS`` and flagged in ``IRQ_STATUS`` bit 4.
* A bank stops being complete when its publish starts. The publish owns the bank
  until its 64th word is written in all eight partitions, and the bank then becomes
  complete and newest.
* A reader (the streamer or an APB hold) takes the newest complete bank. A bank
  being written is never complete, so a reader that arrives during a publish takes
  the other bank if that one is complete. Otherwise the streamer waits and the APB
  hold fails.
* The streamer starts a stream whenever a complete bank is newer than the last one
  it streamed, and holds that bank in all eight partitions for the whole 512-word
  stream. Snapshots that complete during a stream are not queued, so only the
  newest is streamed next.

Inside a partition, snapshot reads and publish writes share the SRAM's one port. A
read always wins and returns its word exactly 3 cycles after the request, and a
publish write that meets a read waits one cycle and tries again. The streamer makes
at most 64 reads of one partition per stream, and each APB read takes one cycle, so a
publish needs at most about 140 cycles. It must end before the
next pass first updates a coefficient, ``2048 / L`` cycles after the pass starts,
which is 1,024 cycles at ``L = 2``. A publish that is still running then sets the
partition's fault. Coefficient streams never stall the passes.

Clocks and modes
================

+--------------+------------+-----------+--------------------------------------------+
| Clock        | Frequency  | Period    | Drives                                     |
+==============+============+===========+============================================+
| ``core_clk`` | 1.35 GHz   | 740.7 ps  | compute, SRAMs, error loop, registers,     |
|              |            |           | coefficient port                           |
+--------------+------------+-----------+--------------------------------------------+
| ``smp_clk``  | 491.52 MHz | 2034.5 ps | pass-through, capture controller, capture  |
|              |            |           | write side                                 |
+--------------+------------+-----------+--------------------------------------------+
| ``fb_clk``   | 491.52 MHz | 2034.5 ps | feedback input and window                  |
+--------------+------------+-----------+--------------------------------------------+
| ``pclk``     | 100 MHz    | 10 ns     | APB                                        |
+--------------+------------+-----------+--------------------------------------------+
| ``scan_clk`` | 100 MHz    | 10 ns     | every register in shift mode               |
+--------------+------------+-----------+--------------------------------------------+

The four functional clocks are asynchronous to each other. Crossings use only
Gray-pointer FIFOs (the sample FIFO of each partition, the feedback FIFO at the
top), toggle and level synchronizers, and request and acknowledge handshakes, each
through a two-flop synchronizer. In ``func`` the crossing paths are bounded by a
maximum delay of at most the faster clock's period, ignoring clock latency, and are
cut for hold. Clock groups are not used.

The block has two modes:

``func``
  ``test_mode = 0``. Each clock tree carries its own clock.

``shift``
  ``test_mode = 1`` and ``scan_en = 1``. The four static clock muxes at the top
  select ``scan_clk``, so one clock runs through trees of different depth and through
  every SRAM clock pin, and every path between functional domains is timed for hold.
  Both clock pins of a partition carry ``scan_clk``.

In shift ``scan_clk`` is buffered once at the spine centre into the four muxes, which
stand next to each other, so the four trees share the path up to that buffer. The two
clock pins of a partition are fed by trunks that part at that buffer and are matched
to within 30 ps at each corner. About 245 ps of those trunks at SS are not common to
both pins, and their 5% derates add 24.5 ps at SS, 17.5 ps at TT and 13.5 ps at FF
that the partition's own run does not see. The partition's shift constraints therefore
assume 55 ps between its two pins, the match plus that OCV, in both directions, and the
partition is repaired against it. Flat timing at the top checks the real arrivals.
``pclk``'s and ``fb_clk``'s registers are padded to arrive as late after their muxes as
the partitions' registers after ``core_clk``'s mux, so that at the registers of every
crossing in shift launch and capture clocks arrive within 30 ps of each other at every
corner, and each crossing endpoint needs about one delay cell. ``scan_en`` is left free
in the flow, because a clock gate whose test enable is held at 1 passes no clock edge in
the timer and would leave the gated registers unrepaired. It is distributed by a
scripted buffer tree from its north port, with one branch for each partition row, one
for each port register bank and one for the other flops of the spine.

The trees are built by script at both levels, and the tree builder builds only the
leaves below the scripted taps, in SLVT. At the top, repeaters about every 100 um take
each clock port to its mux, the first at the spine's north edge where the channel enters
it, and each mux drives a root buffer at the spine centre. ``core_clk`` and ``smp_clk``
run an H-tree from the root with the same cells at the same places: a repeater halfway
to each half's branch buffer, the branch between its two columns of partitions, and a
tap on the spine's centre line that drives the two partition pins of its column. Every
trunk net has a rule of double width and spacing and is kept from the tree builder. Each
tap also drives, through a segment, a leaf for the top's registers nearest its column,
and each port register bank hangs on a branch of its own from the root.

After the tree, pads of SLVT buffers go in front of the leaves. Each column's leaf is
padded until the top's registers arrive with the partitions' registers in that column,
which is the pin arrival plus the partition's own latency from its views. Each port
register bank is padded to the mean of the columns plus its offset (*Port register
windows*). ``fb_clk`` and ``pclk`` are padded as given above.

In a partition each clock pin drives a root buffer and a trunk of double width and
spacing to a tap buffer, at the core's centre for ``core_clk`` and at the centre of its
registers for ``smp_clk``. Pads in front of the ``smp_clk`` tap bring its registers to
the time of ``core_clk``'s, so that the two latencies from the pins agree at SS, TT and
FF. The partition's timing views carry those latencies. The clock ports are placed as
the interface specification gives (*Clock ports*). The insertion budget and the port
register windows are derived below (*Clock insertion budget*, *Port register windows*).

Clock gates use the ICGx1 cell behind a wrapper, with their test enable on
``scan_en``. Gated groups hold only data registers without reset (the capture write
path, the sample FIFO storage and the lane datapath). Pointers, valid bits, counters
and sequencer state stay on ungated clocks, so a synchronous reset always reaches
them.

Resets
======

The four reset ports are active low and asynchronous to their clocks. Each enters a
two-flop synchronizer in its own muxed clock, and a pipeline of equal depth takes it
to every partition (``core_rst`` and ``smp_rst``, active high), so the eight copies
leave reset in the same cycle. Every register resets synchronously, because no ASAP7
scan flop has an asynchronous reset. The clocks must therefore run while a reset is
asserted, the clocks of the other side of each crossing included. The pass-through
pipeline is reset by nothing and keeps passing data through every reset.

A FIFO or handshake is cleared when either of its two domains resets. Each side sees
the other's reset through a two-flop synchronizer, which takes up to 3 cycles of its
own clock, and clears its half on the next edge. The write side's reset is registered
once in its own clock before it crosses, which adds one write cycle. A reset must last until every other
side has done so, because the first side's synchronizer flops sample the other half
as soon as they leave reset. The port synchronizer can shorten the reset by one cycle
of its own clock.

.. table:: Minimum reset lengths

   +----------------+----------------------------+--------------------------------+------------------+-----------+
   | Reset          | Other side to clear        | Needed                         | Minimum          | Margin    |
   +================+============================+================================+==================+===========+
   | ``core_rst_n`` | ``pclk`` (APB handshake)   | 4 pclk cycles (40 ns) + 1 core | 64 core cycles   | 9 cycles  |
   |                |                            | cycle = 55 core cycles         | (47.4 ns)        |           |
   +----------------+----------------------------+--------------------------------+------------------+-----------+
   | ``smp_rst_n``  | ``core_clk`` (sample       | 4 core cycles (3.0 ns) + 2 smp | 16 smp cycles    | 12 cycles |
   |                | FIFOs, start toggle)       | cycles = 4 smp cycles          | (32.6 ns)        |           |
   +----------------+----------------------------+--------------------------------+------------------+-----------+
   | ``fb_rst_n``   | ``core_clk`` (feedback     | 4 core cycles (3.0 ns) + 2 fb  | 16 fb cycles     | 12 cycles |
   |                | FIFO)                      | cycles = 4 fb cycles           | (32.6 ns)        |           |
   +----------------+----------------------------+--------------------------------+------------------+-----------+
   | ``presetn``    | ``core_clk`` (APB          | 4 core cycles (3.0 ns) + 1     | 5 pclk cycles    | 3 cycles  |
   |                | handshake)                 | pclk cycle = 2 pclk cycles     | (50 ns)          |           |
   +----------------+----------------------------+--------------------------------+------------------+-----------+

Every control register clears in the first cycle of its reset, so no pipeline inside
a domain needs a longer reset than its crossings do. The APB bridge is the exception.
It sees ``presetn`` through its synchronizer, so from power-up its ``pready`` and
``pslverr`` are known only from the fifth ``pclk`` edge of the reset on, and
``presetn`` must last 5 cycles. What a reset of one domain alone does at the ports
is given in the interface specification (*Resets*).

Scan
====

Scan is muxed-D, as described in *Design for Testability*, section 3.1 (MUXed Scan).
Plain flops are replaced by SDFH scan flops after the floorplan and stitched by
placement. A chain holds at most 600 flops, the specification's limit, and chains are
planned at 540 or fewer to leave room for flops added after synthesis. Chains never
mix clock domains or levels and never end on a synchronizer's first stage.

Each partition has 24 chains (``scan_in[23:0]``, ``scan_out[23:0]``), which hold up
to 12,960 flops at 540 each. The placed partition has 11,389 scan flops in 5 chains
of 464 to 465 on ``smp_clk`` and 19 of 477 to 478 on ``core_clk`` (run record 003). The top has 16 chains of
its own (8,640 flops at 540) for the 4,096 pass-through flops and its other
registers. The top's ports ``scan_in[207:0]`` and ``scan_out[207:0]`` give bits
``24p + i`` to ``u_group<p>`` chain ``i``, and bits 192 to 207 to the top's chains. ``scan_en`` drives every scan
enable and every clock gate's test enable through a buffer tree.

Once the clock tree is built, each chain is put in a new order in which the flops of
one leaf clock net follow each other, with the same flops, ports and length. Two
neighbours on different leaves see the skew between them, and every such hop needs
hold buffers; in the partition the new order cuts those hops from about 7,300 to
2,400 (run record 015). The chain that a flop belongs to, and so the domain of each
chain, follows from placement, so the partition's shift constraints time every scan
port against both test clocks.

Floorplan
=========

The die is a rectangle of 614.56 x 384.08 um. Eight partitions of 143.64 x 122.04 um
sit in two rows of four on either side of an east-west spine, 130 um high (y 127.17
to 257.04 um), that holds all top logic and carries the pass-through bus. These
sizes come from the first placement runs (run records 003, *First placement of the
partition*, 008, *Spine height and feedback SRAM position*, and 010, *Placement of
the top with the partition's abstract*). The specification's first floorplan, 560 x
350 um with partitions of 130 x 110 um and a 120 um spine, assumed 38,000 cells a
partition and 2,512 wires across the spine.

.. table:: Die outline (um)

   +-------------+-------------------------------------------------------------------------------+--------+
   | Direction   | Make-up                                                                       | Size   |
   +=============+===============================================================================+========+
   | East-west   | 8.06 + 143.64 + 7.85 + 143.64 + 7.85 + 143.64 + 8.42 + 143.64 + 7.82          | 614.56 |
   +-------------+-------------------------------------------------------------------------------+--------+
   | North-south | 5.00 + 122.04 (north row) + 129.87 (spine) + 122.04 (south row) + 5.13        | 384.08 |
   +-------------+-------------------------------------------------------------------------------+--------+

``u_group0`` to ``u_group3`` form the north row, west to east, at orientation R0.
``u_group4`` to ``u_group7`` form the south row, west to east, mirrored about the x
axis (MX), so that every partition's pin edge faces the spine. The gaps between
partitions and at the west and east edges (7.8 to 8.4 um) and at the north and south
edges (5.0 to 5.1 um) are channels, within the specification's limit of 12 um. The
spine is not a channel.

Pass-through R1 and the feedback input sit at the west end of the spine, R2 and the
coefficient port at the east end, and the adder tree, sequencer and APB at the centre.
The port registers of the pass-through are kept in 20 um strips at the two ends of
the spine, together with every cell between a port and its register. The APB, scan,
``core_clk`` and ``smp_clk`` pins (506 signals) enter at the centre of the north edge
and run down the channel between ``u_group1`` and ``u_group2`` and on M7 over the
partitions. The west edge carries 2,084 pins and the east edge 2,114, all within the
spine's height. At every second M4 and M6 track the spine edge offers 2,367 pin places.
The routed top of run 022 (*Top clock structure*) has ``smp_clk`` at the north centre
beside ``core_clk``, with 506 pins on the north edge and 2,084 on the west.

Macro orientation
-----------------

Macros are placed only at R0, R180, MX or MY. ASAP7 gates and fins each run in one
fixed direction, so a macro turned by 90 degrees could not be built. The SRAMs are
abstracts without transistors, so a rotated one would still pass placement, DRC and
LVS. The partition's MX placement maps these four orientations onto each other, so
the rule also holds for the macros of the south row.

Spine height
------------

The two ``fakeram7_256x32`` feedback SRAMs (8.36 x 42 um) therefore stand upright
in the spine, beside the centre and about 20 um above the south row. They are
placed side by side, so that no north-south cut crosses more than one of them. Each
blocks M1 to M4 over 42 um of the spine's height.

The busiest cut is the one beside the SRAMs. The first count gave 2,512 horizontal
wires: the 2,048-bit bus, four partitions' psum and readback words, the error word
and the feedback samples. It left out the command words to four partitions (about
230) and their scan wires (up to 192). The global route of the placed top counts
2,951 nets at this cut (run 010). M4 has a pitch of 0.048 um and M6 of 0.064 um, and
75% of their tracks are usable. If these wires use M4 and M6 alone, a spine of height
``H`` um with 42 um of M4 blocked needs::

    M4 tracks  0.75 (H - 42) / 0.048 = 15.63 (H - 42)
    M6 tracks  0.75 H / 0.064        = 11.72 H
    15.63 (H - 42) + 11.72 H >= 2,951
    27.34 H >= 2,951 + 656           so H >= 131.9 um

The spine is 130 um. The router places about a third of the crossing nets on M2,
which the spine's cells (8% of its area) leave largely free, and the global route has
an overflow of 18 at 130 um against 22 at 120 um (run 008). The 130 um spine stays
within 2 um of carrying the crossing on M4 and M6 alone, which leaves M2 for the clock
tree, the hold buffers and the scan wiring. These figures are a global route's. The
routed top has no overflow and no router DRC violation (run record 017, *Top clock tree
and routing*).

Partition
---------

In its own frame a partition has all its pins on the south edge, which faces the
spine, 517 of them on M5. The sample FIFO and the tap register sit at the pin edge.
The two capture SRAMs (``fakeram_256x128``, 16.72 x 84 um) stand on the west and
east edges with their pins facing inward (MY on the west, R0 on the east). The
coefficient SRAM (``fakeram7_128x64``, 16.72 x 21.6 um) and the matrix register file
(``fakeregfile_64x64``, 8.36 x 28 um) sit back to back at the far (north) edge. The
lanes and accumulators fill the middle.

The floorplan generator sizes the partition from the synthesized netlist (run 001)
so that the first placement starts at 62% utilization of the area left by the macros
and their 2 um halos. It keeps the aspect ratio of 130 to 110 and snaps each side to
the 1.08 um grid.

.. table:: Partition size

   +---------------------------------------------+-----------+
   | Item                                        | Area, um2 |
   +=============================================+===========+
   | Synthesized standard cells                  | 6,926     |
   +---------------------------------------------+-----------+
   | Scan flops in place of 11,389 plain flops   | 830       |
   +---------------------------------------------+-----------+
   | Port buffers (517) and taps                 | 167       |
   +---------------------------------------------+-----------+
   | Cells at the first placement                | 7,924     |
   +---------------------------------------------+-----------+
   | Cells / 0.62                                | 12,780    |
   +---------------------------------------------+-----------+
   | Macros with 2 um halos                      | 4,573     |
   +---------------------------------------------+-----------+
   | Die needed                                  | 17,353    |
   +---------------------------------------------+-----------+
   | Die, 143.64 x 122.04 um                     | 17,530    |
   +---------------------------------------------+-----------+

The placed partition uses 62.2% of its free area (run 003).

Routing layers and power grid
-----------------------------

Partitions route on M1 to M6. The top routes on M1 to M7 in the spine and on M7 only
over the partitions. M8 and M9 carry power.

A partition's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The top's grid has M8 and M9 straps over the whole die and M7 straps that reach
each partition's M6 pins. The M8 and M9 straps are 1.6 um wide on an 8.0 um pitch for
each rail. Supply enters from bumps on a 50 um pitch for each rail. Each rail has its own
square grid centred on the die, and the VSS grid is offset from the VDD grid by 25 um in
x and in y, which gives 96 VDD and 84 VSS bumps. The IR check models each bump as six
source points on the rail's M9 straps under its 16 um pad, not as one point, because a
single point overstates the drop near each bump.

Every macro gets M5 straps of its own over it, a pair every 1.08 um that lands a via on
every M4 supply stripe of the macro and a two-cut via on every core M6 strap that
crosses it. Over the macro and its halo they replace the core's M5 straps. The core's M6
straps already cross every macro every 5.4 um and are the partition's supply pins, so the
macro grids draw no M6. Without these straps the register file missed the partition's
share at 1.90% (run record 016, *Partition sign-off run*), because its M4 stripes
reached the M6 pins only through the one core M5 strap a rail that crossed its 8.36 um
width. With them the partition's drop is 0.62% on VDD and 0.63% on VSS (run record 019,
*Supply grid over the macros*, estimate). The top's feedback SRAMs get the same straps.

Budgets
=======

+----------------------------+--------------------------------+--------------------------------------------------+
| Item                       | Figure                         | Basis                                            |
+============================+================================+==================================================+
| Cells                      | 38,000 per partition, 25,000   | 42,370 per partition and 19,922 at the top after |
|                            | at the top                     | synthesis (runs 001 and 010), each under 110,000 |
+----------------------------+--------------------------------+--------------------------------------------------+
| Lanes                      | ``L = 2``                      | nearest to 38,000 instances per partition (run   |
|                            |                                | 001)                                             |
+----------------------------+--------------------------------+--------------------------------------------------+
| Setup                      | SS 0.63 V 100 C, 5% OCV        | uncertainty 3% of each period (22 ps on          |
|                            |                                | ``core_clk``)                                    |
+----------------------------+--------------------------------+--------------------------------------------------+
| Hold                       | SS, TT and FF in ``func`` and  | uncertainty 10 ps                                |
|                            | ``shift``                      |                                                  |
+----------------------------+--------------------------------+--------------------------------------------------+
| Hold buffers and delay     | under 7% of standard-cell area | 618.7 um2 per partition and 450.0 um2 at the top |
| cells                      | at each level and corner       | (*Hold budget* below)                            |
+----------------------------+--------------------------------+--------------------------------------------------+
| SLVT                       | at most 28% of cells           | 11.3% after synthesis (run 001), 4.43% in the    |
|                            |                                | routed partition and 1.34% at the top (make      |
|                            |                                | check-implementation at commit ``271adcb``)      |
+----------------------------+--------------------------------+--------------------------------------------------+
| Utilization                | 62% at the first placement     | partition size above                             |
+----------------------------+--------------------------------+--------------------------------------------------+
| Channels                   | at most 12 um                  | 7.8 to 8.4 um between partitions and at the west |
|                            |                                | and east edges, 5.0 to 5.1 um at the north and   |
|                            |                                | south edges (run 008)                            |
+----------------------------+--------------------------------+--------------------------------------------------+
| Clock insertion delay      | at most 650 ps                 | ``core_clk`` and ``smp_clk``, port to any        |
|                            |                                | register or SRAM, 150 + 200 + 250 + 50 ps at SS  |
+----------------------------+--------------------------------+--------------------------------------------------+
| Clock skew                 | 120 ps block-wide, 60 ps       | ``core_clk`` and ``smp_clk``                     |
|                            | within a partition             |                                                  |
+----------------------------+--------------------------------+--------------------------------------------------+
| Shift clock pins           | within 30 ps                   | the two clock pins of every partition, at each   |
|                            |                                | corner. The partition assumes 55 ps, the match   |
|                            |                                | plus the OCV of the trunks not common to both    |
+----------------------------+--------------------------------+--------------------------------------------------+
| Error loop                 | 5 cycles, budget 8             | gap margin 49 cycles at ``L = 2``                |
+----------------------------+--------------------------------+--------------------------------------------------+
| Sample and feedback FIFOs  | depth 8                        | synchronizer round trip, below                   |
+----------------------------+--------------------------------+--------------------------------------------------+
| Scan chains                | at most 600 flops, 540 planned | 24 per partition (at most 478 flops, run 003),   |
|                            |                                | 16 at the top (at most 572 flops, run 013)       |
+----------------------------+--------------------------------+--------------------------------------------------+
| Static IR drop             | 3% per rail                    | 0.75% inside a partition (5.25 mV at 0.7 V),     |
|                            |                                | 2.25% from the bumps to the partition pins and   |
|                            |                                | top cells (15.75 mV)                             |
+----------------------------+--------------------------------+--------------------------------------------------+
| SRAM power (estimate)      | 132 mW                         | 6 mW per 256x128 and 2 mW per other SRAM         |
+----------------------------+--------------------------------+--------------------------------------------------+
| Block power (estimate)     | 250 to 350 mW                  | 1.1 to 1.5 W/mm2 over the 0.236 mm2 die. One     |
|                            |                                | partition took 54.8 mW on the workload, 3.1      |
|                            |                                | W/mm2 over its area (its sign-off run)           |
+----------------------------+--------------------------------+--------------------------------------------------+

The sample FIFO is written once per ``smp_clk`` cycle during a capture and read once
per core cycle. Its writer sees the read pointer after a round trip of one write
cycle, 3 core cycles of synchronizer, one read and 3 ``smp_clk`` cycles of
synchronizer, about 11.1 ns or 5.5 samples. Depth 8, the next power of two above 6,
never fills at full rate. The feedback FIFO has the same rates and depth.

The SRAM figures are estimates, because the SRAM models are abstracts characterized
at the typical corner only. The power estimate covers the SRAMs, about 99,000 flops at
up to 1.35 GHz, 16 lanes that never idle during a pass, the bus wires, the clock
trees and leakage. The partition's workload power replaced it at the first routed run.
Eight partitions now draw 439 mW and the top's own cells 51.4 mW (run record 019,
*Supply grid over the macros*), above the estimate. The M8 and M9 straps are widened if
the drop needs it.

Clock insertion budget
----------------------

The insertion delay of ``core_clk`` and ``smp_clk`` is at most 650 ps at SS, from the
clock port to the farthest register or SRAM clock pin. It is split into four segments.

.. table:: Insertion budget at SS

   +--------------------------------------------------+--------+------------------------------------------+
   | Segment                                          | Budget | Set by                                   |
   +==================================================+========+==========================================+
   | Clock port to the tree root at the spine centre, | 150 ps | about 190 um of trunk from the north     |
   | mux included                                     |        | centre to the spine centre               |
   +--------------------------------------------------+--------+------------------------------------------+
   | Root to every partition clock pin and to the     | 200 ps | H-tree to 16 pins, the farthest about    |
   | top's own leaf buffers                           |        | 290 um away                              |
   +--------------------------------------------------+--------+------------------------------------------+
   | Partition clock pin to its registers and SRAMs   | 250 ps | the partition's own tree                 |
   +--------------------------------------------------+--------+------------------------------------------+
   | Reserve                                          | 50 ps  |                                          |
   +--------------------------------------------------+--------+------------------------------------------+
   | Total                                            | 650 ps |                                          |
   +--------------------------------------------------+--------+------------------------------------------+

The first segment is why ``smp_clk`` enters at the north centre beside ``core_clk``. From
its old place on the west edge its trunk to the root was about 307 um against 190 um, and
the two trunks to every partition had different shapes. The design review found the first
segment about 20 ps over its 150 ps, which the reserve covers.

The top's own registers are balanced to the partitions' registers, not to the partition
pins. Each leaf tap of the top gets a delay segment equal to the partition's internal
latency at each corner, built of the same buffer types, so that it tracks across corners.
Without it the top's registers arrive after one leaf stage (about 75 ps) and the
partitions' registers after 250 ps, so the top's registers would be about 175 ps early.
That breaks the 120 ps block skew and misses hold by about 85 ps at FF on every path from
a top output register into a partition.

The scripted trees meet the budget. ``make check-implementation`` at commit ``271adcb``
gives the insertion at the farthest register, which lies in ``u_group0``, and the
partition's own insertion from its pin. The segment from the port to the partition pin is
their difference. The figures do not split it at the root.

.. table:: Insertion at SS, measured (``make check-implementation`` at commit ``271adcb``)

   +--------------------------------------------------+--------+--------------+-------------+
   | Segment                                          | Budget | ``core_clk`` | ``smp_clk`` |
   +==================================================+========+==============+=============+
   | Clock port to every partition clock pin (first   | 350 ps | 311.7 ps     | 307.8 ps    |
   | two segments)                                    |        |              |             |
   +--------------------------------------------------+--------+--------------+-------------+
   | Partition clock pin to its registers and SRAMs   | 250 ps | 249.0 ps     | 229.1 ps    |
   +--------------------------------------------------+--------+--------------+-------------+
   | Reserve left                                     | 50 ps  | 89.2 ps      | 113.1 ps    |
   +--------------------------------------------------+--------+--------------+-------------+
   | Total                                            | 650 ps | 560.8 ps     | 536.9 ps    |
   +--------------------------------------------------+--------+--------------+-------------+

At TT and FF the insertion is 436.3 and 372.1 ps on ``core_clk`` and 415.6 and 354.6 ps
on ``smp_clk``. The block skew is 44.0 ps on ``core_clk`` and 115.3 ps on ``smp_clk`` at
SS, against 120 ps. Most of the ``smp_clk`` skew is the pass-through input bank, which is
clocked 95 ps early (*Port register windows*). Inside a partition the skew is 37.6 ps on
``core_clk`` and 12.1 ps on ``smp_clk``, against 60 ps. In the first full pass the
partition's tree took 349 ps and the whole insertion was 766.8 ps on ``core_clk`` and
758.8 ps on ``smp_clk`` at SS (run records 015, *Partition clock tree and routing*, and
017, *Top clock tree and routing*).

Port register windows
---------------------

Port budgets count from the top's register nearest the mean arrival of the port's clock
over the top's registers, at each corner. The sign-off check allows the port registers
5% of the period around that mean, which is 37.0 ps
for ``core_clk``, 101.7 ps for ``smp_clk`` and ``fb_clk`` and 500 ps for ``pclk``. Hold
at the ports allows less at FF. Each bank of port registers (R1 at the west, R2 at the
east, the coefficient and the feedback registers) is fed by its own trunk branch from
the split at the root, so about 249 ps of its clock path is not common with the
reference, and its 5% derates give 24.9 ps of OCV at FF. An input bank (``pt_in``,
``fb_data``, ``coef_ready``) then has about +1 ps of hold slack at zero offset and may
be clocked at most about 1 ps late. An output bank (``pt_out``, ``coef_data``) has about
+18 ps and may be clocked at most about 18 ps early.

Each bank's window is therefore set from FF hold against all three references that it
meets: the top's own run, which takes the mean over the top's registers, flat timing,
which takes it over every register, and shift. ``coef_ready`` gets one delay cell rather
than a move of the coefficient bank. One delay cell per ``pt_in`` bit, about 120 um2 for
the 2,048 bits, was the fallback for the pass-through, and the layout uses it.

The banks hang on their own branches and are padded to fixed offsets from the
partitions' registers, set at SS in the flow's settings. Pads of the same cells as the
tree scale the offsets with the corner.

.. table:: Port register banks, offset from the partitions' registers at SS

   +----------------------------------------+--------------+---------------+
   | Bank                                   | Clock        | Offset        |
   +========================================+==============+===============+
   | Pass-through input (R1, ``pt_in``)     | ``smp_clk``  | 95 ps early   |
   +----------------------------------------+--------------+---------------+
   | Pass-through output (R2, ``pt_out``)   | ``smp_clk``  | 0             |
   +----------------------------------------+--------------+---------------+
   | Feedback input (``fb_data``)           | ``fb_clk``   | 100 ps early  |
   +----------------------------------------+--------------+---------------+
   | Coefficient port                       | ``core_clk`` | 0             |
   +----------------------------------------+--------------+---------------+

The input bank of the pass-through wants its clock early for ``pt_in`` hold, and the
120 ps block skew bounds how early. At 60 ps early ``pt_in`` took 2.6 hold cells a bit
(run record 022, *Top clock structure*). At 95 ps it takes one delay cell a bit, and the
block skew of ``smp_clk`` is 115.3 ps at SS (``make check-implementation`` at commit
``271adcb``). ``fb_clk`` has no skew limit, so its bank goes further. The repairs also
time every port against the register that each corner alone picks as the reference, as
sign-off does, because the register picked over all corners at once can differ by some
ps.

Hold budget
-----------

Hold buffers and delay cells stay under 7% of the standard-cell area at each level and
each corner. With ``H`` the hold cells and ``A`` all other standard cells::

    H / (A + H) < 0.07,   so   H < 0.07 / 0.93 x A

.. table:: Hold allowance, with the other cells of the layouts checked at commit ``271adcb``

   +-----------------+-----------+-----------------+----------------------------+----------------------+
   | Level           | A (um2)   | Allowance (um2) | Mean hold cell there (um2) | Cells in the         |
   |                 |           |                 |                            | allowance            |
   +=================+===========+=================+============================+======================+
   | ``chain_group`` | 8,219.7   | 618.7           | 0.0693                     | about 8,930          |
   +-----------------+-----------+-----------------+----------------------------+----------------------+
   | ``skimmer_cal`` | 5,978.1   | 450.0           | 0.0793                     | about 5,680          |
   +-----------------+-----------+-----------------+----------------------------+----------------------+

Every repair counts against the allowance. Crossings, short scan links (the chains are
ordered by leaf clock net) and port paths are the only places where hold cells are
expected. The repair after the tree and the ECO stage may use the delay cells
``HB1xp67`` to ``HB4xp67``, which close a port or crossing path with one cell. The top's
repair after global routing is off, because it works in ``func`` alone without the delay
cells and padded ``pt_in`` with chains of buffers.

.. table:: Hold cells per level (``make check-implementation`` at commit ``271adcb``)

   +-----------------+-------+------------+--------+-------------------------------------+
   | Level           | Cells | Area (um2) | Share  | Worst hold, SS / TT / FF (ps)       |
   +=================+=======+============+========+=====================================+
   | ``chain_group`` | 3,445 | 238.6      | 2.82%  | +28.72 / +18.64 / +2.53             |
   +-----------------+-------+------------+--------+-------------------------------------+
   | ``skimmer_cal`` | 4,553 | 361.0      | 5.69%  | +24.58 / +12.38 / +5.23             |
   +-----------------+-------+------------+--------+-------------------------------------+

The cells are the same at every corner, so the share is too. The worst hold is the worse
of ``func`` and ``shift``, flat with eight partition copies at the top. In the first full
pass the partition used 458.0 um2 (5.22%) and the top 1,921.7 um2 (20.89%), 3.5 times its
allowance then (run records 015 and 017).

Supply
------

The static drop is at most 3% of the supply on each rail, counted from the bumps to every
cell. The drops of the two levels add, so the limit is shared:

.. table:: Static drop per rail

   +-----------------------------------------------+-------+--------------+
   | Part of the path                              | Share | At 0.7 V     |
   +===============================================+=======+==============+
   | Inside a partition, from its M6 pins          | 0.75% | 5.25 mV      |
   +-----------------------------------------------+-------+--------------+
   | Bumps to the partition pins and the top cells | 2.25% | 15.75 mV     |
   +-----------------------------------------------+-------+--------------+
   | Total                                         | 3%    | 21.0 mV      |
   +-----------------------------------------------+-------+--------------+

A partition is fed over all its M6 strap pins, so its share covers its own grid only.
The top's share holds only with each bump modelled as points under its 16 um pad, which
gave 1.3% at 1.6 W/mm2 against 2.7% with one point per bump (design review, DR-4). None
of the 3% is left above the bumps, so the chip must deliver the full supply there.

.. table:: Static drop, measured on the workload (estimates)

   +------------------------------------------+---------+---------+--------------------------------+
   | Level                                    | VDD     | VSS     | Run                            |
   +==========================================+=========+=========+================================+
   | Partition, with the macro straps         | 0.62%   | 0.63%   | run record 019                 |
   +------------------------------------------+---------+---------+--------------------------------+
   | Top, layout of run 017, before the       | 4.01%   | 2.55%   | run record 019                 |
   | feedback SRAMs had straps of their own   |         |         |                                |
   +------------------------------------------+---------+---------+--------------------------------+
   | Top, closure layout                      | open    | open    | the top's sign-off run,        |
   |                                          |         |         | ``runs/023``                   |
   +------------------------------------------+---------+---------+--------------------------------+

The top's figures of run record 019 miss its share at the feedback SRAMs, for the cause
that the partition's register file had, and they leave out the partitions' current. The
feedback SRAMs now have straps of their own, and the top's drop has not been measured
since. The top's sign-off run measures it on the closure layout and on the workload at
the specification's ``pclk``.
