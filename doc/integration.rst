=================
Integration guide
=================

Skimmer-CAL is placed on the chip as one hard block, ``skimmer_cal``, of 614.56 x
384.08 um in ASAP7. It holds eight copies of the hardened partition ``chain_group`` and
34 SRAMs, and it takes its supply from bumps over its area. This guide is for you
if you place the block, route to it, build the chip's clock trees and grid around it,
or time and test it at the chip level. The function, the ports and the registers are
given in the specification and the interface specification.

Every figure here names the run that produced it. Layout figures come from the routed
partition of run 015 (*Partition clock tree and routing*) and the routed top of run 017
(*Top clock tree and routing*), which are the first full pass and precede the clock
closure. The read-back figures come from ``make handoff`` on those two layouts, at
commit ``cb3b96b``, and are kept in ``build/handoff/skimmer_cal/readback.txt``. Every
figure that includes an SRAM rests on the abstract, typical-only SRAM models and is an
estimate.

Views
=====

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/`` and a
manifest into ``build/handoff/manifest.txt``. It reads the routed files of each level
from ``build/LEVEL/final`` and the partition's views from ``build/chain_group/views``,
and it never starts the layout flow. If one of them is missing, it stops and names the
target that builds it (``make final-chain_group views-chain_group final-skimmer_cal``).
A routed file that is replaced in place, for example by an ECO, makes the views again on
the next call. On the layouts of runs 015 and 017 the whole target takes about two
minutes at three threads.

.. list-table:: Files of the top, in ``build/handoff/skimmer_cal/``
   :header-rows: 1
   :widths: 26 14 60

   * - File
     - Size (run 017)
     - Contents
   * - ``skimmer_cal.gds``
     - 203.0 MB
     - The top as the flow streams it, with the partition's routed GDS in each copy and
       the SRAM abstracts drawn in
   * - ``skimmer_cal.lef``
     - 0.76 MB
     - Abstract for the chip: outline, pins with their layers and positions, obstructions,
       and the M8 and M9 supply straps as supply pins
   * - ``skimmer_cal_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 13.2, 12.6, 12.4 MB
     - Timing view of each corner, mode ``func``, with the clock latency inside the block
   * - ``skimmer_cal.v``
     - 7.7 MB
     - Routed netlist, scan chains stitched, partitions as instances of ``chain_group``
   * - ``skimmer_cal.spef``
     - 212.9 MB
     - Parasitics for SS, TT and FF
   * - ``skimmer_cal_func.sdc``, ``skimmer_cal_shift.sdc``
     - 6.6, 2.3 kB
     - Constraints of the two modes, as committed
   * - ``readback.txt``
     - 2.6 kB
     - The views read back in the timer and the placer

The partition's folder, ``build/handoff/chain_group/``, holds the same set without the
read-back.

The manifest lists each file with its size, a checksum, the stage that made it and the
commit. A file from the layout stages carries the commit whose files match all the inputs
in that level's stage signatures. A file that the hand-off writes itself carries the
commit of the call, and the manifest says whether the working tree was clean.

Note these points when you read the views:

* ASAP7 has one extraction rule set, and each level's SPEF is one file that serves all
  three corners.
* The SRAMs exist only as abstracts. In the GDS each SRAM cell holds its LEF outline on
  the boundary layer (100/0) and its pins on M4 (40/0 and 40/251, labels on 40/2). Their
  obstructions cover the pins on M1 to M4, and they stay in the LEF undrawn.
* In the flow's GDS of the top (``build/skimmer_cal/final``) each standard cell that the
  partition also uses holds its shapes twice, because the stream added the partition's
  copies of those cells to the kit's. The hand-off GDS replaces the partition and its
  cells whole and holds each shape once. Use the hand-off GDS.
* Each timing view is written in a session with that corner alone, from the functional
  SDC without its input drivers, so that no driver on a clock port is counted into the
  arcs. The top's SDC sets its drivers without the ``TIMING_VIEW`` switch that the
  partition's SDC has, so the view script leaves those lines out of a copy of it.
* The views time the partitions through the partition's timing views and contain no
  path inside a partition. Shift is not in the timing views. Time shift from the netlist,
  the SPEF and ``skimmer_cal_shift.sdc``.
* Both SDCs take the port budgets' reference from the mean clock arrival at the port
  registers through a procedure of the sign-off command (``at_mean_arrival``), which you
  need in order to read them.

The read-back loads the top's LEF into the placer's database, places one copy of the
block in an empty chip and reads the three timing views into the timer.

.. list-table:: Read-back of the top's views (``make handoff``, layouts of runs 015 and 017)
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - Signal pins in the view (inputs, outputs)
     - 4,704 (2,348, 2,356)
     - 4,704
     - 4,704
   * - Arc sets (setup, hold, clock to output, combinational)
     - 9,458 (2,331, 2,327, 4,712, 72)
     - 9,458
     - 9,458
   * - Clock tree paths (minimum and maximum)
     - 4 and 4
     - 4 and 4
     - 4 and 4
   * - View pins missing from the LEF, LEF pins missing from the view
     - 0, 0
     - 0, 0
     - 0, 0

Outline and pins
================

The block is a rectangle of 614.56 x 384.08 um, of class BLOCK. Its obstructions cover
the whole outline on M1 to M9, and you route nothing across it. The partitions sit in two
rows of four either side of a spine 130 um high, from y = 127.17 to 257.04 um, which
carries the 2,048-bit pass-through bus from west to east. The floorplan is derived in
the specification.

The floorplan generator (``flow/skimmer_cal/floorplan.py``) places the west and east
pins on alternate M4 and M6 tracks inside the spine's height, ordered from north to south,
and the north pins on alternate M7 tracks centred on the die, with the clocks and resets
in the middle. No pin is on the south edge.

.. list-table:: Pins by edge (LEF of the ``make handoff`` read-back, run 017)
   :header-rows: 1
   :widths: 10 10 12 22 46

   * - Edge
     - Pins
     - Layers
     - Span (um)
     - Ports
   * - west
     - 2,085
     - M4, M6
     - y 128.208 to 255.952
     - ``pt_in``, ``fb_data``, ``fb_valid``, ``fb_clk``, ``fb_rst_n``, ``smp_clk``,
       ``smp_rst_n``
   * - east
     - 2,114
     - M4, M6
     - y 128.208 to 255.952
     - ``pt_out``, ``coef_data``, ``coef_valid``, ``coef_ready``
   * - north
     - 505
     - M7
     - x 274.960 to 339.472
     - APB, ``core_clk``, ``core_rst_n``, ``pclk``, ``presetn``, ``scan_clk``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``, ``irq``
   * - south
     - 0
     -
     -
     -

.. list-table:: Clock, reset and test control ports (pin centres, run 017)
   :header-rows: 1

   * - Port
     - Edge
     - Layer
     - x (um)
     - y (um)
   * - ``core_clk``
     - north
     - M7
     - 307.984
     - 384.045
   * - ``core_rst_n``
     - north
     - M7
     - 307.856
     - 384.045
   * - ``scan_clk``
     - north
     - M7
     - 308.112
     - 384.045
   * - ``scan_en``
     - north
     - M7
     - 308.240
     - 384.045
   * - ``test_mode``
     - north
     - M7
     - 308.368
     - 384.045
   * - ``pclk``
     - north
     - M7
     - 301.584
     - 384.045
   * - ``presetn``
     - north
     - M7
     - 301.712
     - 384.045
   * - ``smp_clk``
     - west
     - M6
     - 0.035
     - 193.232
   * - ``smp_rst_n``
     - west
     - M4
     - 0.042
     - 193.164
   * - ``fb_clk``
     - west
     - M4
     - 0.042
     - 193.068
   * - ``fb_rst_n``
     - west
     - M6
     - 0.035
     - 192.976

The clock closure moves ``smp_clk`` from the west edge to the north centre beside
``core_clk``, to fit the insertion budget (interface specification, *Clock ports*).
The views of run 017 still have it on the west edge at the spine centre. Plan the chip's
``smp_clk`` route for both places until the closure layout is handed off.

The partition's abstract (``build/handoff/chain_group/chain_group.lef``) is 143.64 x
122.04 um, with all signal pins on its south edge on M5 and its supply pins on M6. You
need it only to read the top's netlist and parasitics flat.

Clocks
======

Each clock enters at one port and is distributed inside the block. In mode ``shift``
``test_mode`` makes the four clock muxes pass ``scan_clk`` to all domains, partitions
included.

The timing views carry the latency from each clock port to the block's registers as
clock tree paths. The chip's tree must bring the clock to the port so that the chip's
registers that exchange data with the block are balanced against the port plus that
latency, since the port budgets count from the mean arrival at the block's port
registers. The four clocks are asynchronous to each other, and no latency has to match
another clock's.

.. list-table:: Latency inside the block in ps, minimum to maximum (timing views of run 017)
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - SS
     - TT
     - FF
   * - ``core_clk``
     - north centre
     - 1.35 GHz
     - 601.1 to 689.6
     - 430.9 to 500.8
     - 332.5 to 392.5
   * - ``smp_clk``
     - west, at the spine
     - 491.52 MHz
     - 602.4 to 685.7
     - 439.1 to 500.7
     - 340.7 to 399.7
   * - ``fb_clk``
     - west, at the spine
     - 491.52 MHz
     - 442.3 to 481.9
     - 325.0 to 354.3
     - 256.9 to 280.7
   * - ``pclk``
     - north centre
     - 100 MHz
     - 213.4 to 235.6
     - 153.5 to 169.7
     - 118.3 to 131.5
   * - ``scan_clk``
     - north centre
     - 100 MHz
     - not in the views
     - not in the views
     - not in the views

The flat clock check of run 017 (``make check-clocks``), which times all registers of
the top and of the eight partitions, gives the insertion delay to the farthest register.

.. list-table:: Insertion delay to the farthest register in ps (run 017)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Limit
   * - ``core_clk``
     - 766.8
     - 547.8
     - 424.5
     - 650 at SS
   * - ``smp_clk``
     - 758.8
     - 547.7
     - 433.3
     - 650 at SS
   * - ``fb_clk``
     - 546.0
     - 395.2
     - 308.9
     -
   * - ``pclk``
     - 289.6
     - 200.9
     - 151.6
     -

``core_clk`` and ``smp_clk`` miss the specification's 650 ps at SS. The clock closure
rebuilds both trees to a budget of 150 + 200 + 250 + 50 = 650 ps (specification,
*Clock insertion budget*), and the views of that layout will carry the new latencies.

Port budgets
============

Every port budget counts from the mean clock arrival at the port registers of its
interface, not from the clock port. The port registers sit at their pins and are clocked
within 5% of the period of that mean. The input delay is the time that the chip takes
from its launch edge to the block's pin, and the output delay is the time that the chip
needs from the block's pin to its capture edge. Both are counted against the mean arrival
of the block's port registers. With minimum delays of 0 the block meets hold with
data that change at that edge. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs
see 4 fF.

.. list-table:: Port budgets (``constraints/skimmer_cal_func.sdc`` and ``_shift.sdc``)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Window of the port registers
   * - pass-through
     - ``pt_in``, ``pt_out``
     - ``smp_clk``
     - 915 / 0 ps
     - 915 / 0 ps
     - 102 ps
   * - feedback
     - ``fb_data``, ``fb_valid``
     - ``fb_clk``
     - 815 / 0 ps
     -
     - 102 ps
   * - coefficient port
     - ``coef_ready`` in, ``coef_data`` and ``coef_valid`` out
     - ``core_clk``
     - 370 / 0 ps
     - 370 / 0 ps
     - 37 ps
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite`` and ``pwdata`` in, ``prdata``,
       ``pready``, ``pslverr`` and ``irq`` out
     - ``pclk``
     - 5 / 0 ns
     - 5 / 0 ns
     - 500 ps
   * - timed ports in ``shift``
     - all but the clocks and ``test_mode``
     - ``scan_clk``
     - 5 / 0 ns
     - 5 / 0 ns
     - 500 ps

The reset ports are asynchronous and have no budget. Each is bounded by one period of
its clock to the first stage of its synchronizer, without a hold check.

Resets
======

The registers reset synchronously. Each clock must therefore run while its reset is
asserted, and so must the clocks on the other side of each crossing. The resets may be
asserted and released in any order, alone or together.

.. list-table:: Reset ports (minimum lengths as derived in the specification, *Resets*)
   :header-rows: 1

   * - Port
     - Domain
     - Minimum length
     - Clocks that must run
   * - ``core_rst_n``
     - ``core_clk``
     - 64 ``core_clk`` cycles (47.4 ns)
     - ``core_clk``, ``pclk``, ``smp_clk``, ``fb_clk``
   * - ``smp_rst_n``
     - ``smp_clk``
     - 16 ``smp_clk`` cycles (32.6 ns)
     - ``smp_clk``, ``core_clk``
   * - ``fb_rst_n``
     - ``fb_clk``
     - 16 ``fb_clk`` cycles (32.6 ns)
     - ``fb_clk``, ``core_clk``
   * - ``presetn``
     - ``pclk``
     - 5 ``pclk`` cycles (50 ns)
     - ``pclk``, ``core_clk``

At power-up assert all four with the clocks running for at least the longest minimum,
then release them in any order. An APB access in the first 4 ``pclk`` cycles after
``core_rst_n`` rises may complete with ``pslverr = 1``. Your software must wait that
long or retry. After ``smp_rst_n`` or ``fb_rst_n``, and after a clock restart, the
feedback offset must be set again (specification, *Setting the offset and the
threshold*). ``test_mode`` may change only while all four resets are asserted. The
pass-through bus has no reset and keeps passing data through any reset.

Test
====

The block uses muxed-D scan. In test mode the four clock muxes pass ``scan_clk`` to
all domains, and one clock shifts all chains. Each partition has 24 chains and the top
has 16 more, each chain with its own ports.

.. list-table:: Test ports
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_clk``
     - 1
     - Shift clock, 100 MHz
   * - ``test_mode``
     - 1
     - 1 for the whole test, static
   * - ``scan_en``
     - 1
     - 1 while shifting, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - 208 each
     - Bit ``24p + i`` is chain ``i`` of ``u_group<p>`` (p = 0 to 7, i = 0 to 23), bits 192
       to 207 are the top's chains

The partition's chains hold 464 to 478 flops (run 003, *First placement of the
partition*) and the top's chains 81 to 572 (run 013, *Scan at the top*), against the
specification's 600. Each scan flop passes
its ``QN`` to the next scan input, and a chain inverts at each flop and at each
inverter on it. The shift simulation (``make scan-shift-skimmer_cal``) traces the parity
of each chain through the routed netlist and shifts a random stream through all 208
chains. Your pattern tool must take the same parity from the netlist.

While the tester shifts, it must hold these inputs still:

* ``test_mode`` at 1, because the clock muxes are static and do not switch cleanly
  under a running clock,
* ``scan_en`` at 1,
* ``core_clk``, ``smp_clk``, ``fb_clk`` and ``pclk`` low, as ``skimmer_cal_shift.sdc``
  assumes,
* the four reset ports, which reach the APB and coefficient outputs through logic alone
  and are timed only with two shift periods to the outputs.

Every timed port in shift has 5 ns of input and output delay against ``scan_clk``.

Supply
======

The block takes its supply from bumps over its area. The bumps lie on a
checkerboard of VDD and VSS on a 25 um grid, so that each rail repeats every 50 um along
a row or a column, centred on the die. That gives 24 columns and 15 rows, 360 bumps, 180
for each rail. Each bump has a 16 um pad that lands on the rail's M9 straps under it,
and the IR check takes each bump as points on those straps
(``flow/skimmer_cal/ir_sources.py``, ``make ir-sources-skimmer_cal``).

The top's grid has M8 and M9 straps over the whole die, 1.6 um wide, on an 8.0 um pitch
for each rail, with VDD and VSS 4 um apart, M8 running east-west and M9 north-south. The
LEF gives them as the shapes of the supply pins (VDD 138 on M8 and 228 on M9, VSS 141 and
228), so the chip's bumps and grid land on them directly. M7 straps (0.544 um on a
10.8 um pitch) take the supply down to each partition's M6 pins.

The static drop is limited to 3% of the supply on each rail, counted from the bumps to
every cell. The block uses all of it, 0.75% inside each partition (5.25 mV at 0.7 V) and
2.25% from the bumps to the partition pins and the top's cells (15.75 mV). None of the
3% is left for the chip, which must deliver the full supply at the bumps.

.. list-table:: Supply figures
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Power of one partition on the workload (SRAMs at the specification's figures)
     - 55.1 mW, estimate
     - 016 (*Partition sign-off run*)
   * - Current of each rail, one partition, at 0.7 V
     - 78.7 mA, estimate
     - 016
   * - Current of each rail, eight partitions, at 0.7 V
     - 629 mA, estimate
     - 016
   * - Current of each rail, the top's cells
     - not measured
     - 018 (*Top sign-off run*)
   * - Drop inside a partition, VDD and VSS (limit 0.75%)
     - 1.90%, 1.92%, estimate
     - 016
   * - Drop from the bumps, top (limit 2.25%)
     - not measured
     - 018

The eight partitions alone draw 441 mW on the workload, above the specification's
first estimate of 250 to 350 mW for the whole block. The top's power and drop were not
measured, because the workload of run 018 ran ``pclk`` at 1 ns.

Hold buffers and delay cells
============================

Hold buffers and delay cells must stay under 7% of the standard-cell area of each level
at each corner. With the other cells of runs 015 and 017 that allows 625.4 um2 in a
partition and 547.7 um2 at the top (specification, *Hold budget*). One database is
repaired for all three corners. The cells are the same at each corner, and only the
hold slack that they reach differs.

.. list-table:: Today's figures (``make check-hold-share``, runs 015 and 017)
   :header-rows: 1

   * - Level
     - Corner
     - Hold buffers
     - Other delay cells
     - Area (um2)
     - Share
     - Allowance (um2)
     - Worst hold, func / shift (ps)
     - Run
   * - ``chain_group``
     - SS
     - 5,593
     - 445
     - 458.0
     - 5.22%
     - 625.4
     - +34.2 / +1.1
     - 015
   * - ``chain_group``
     - TT
     - 5,593
     - 445
     - 458.0
     - 5.22%
     - 625.4
     - +21.0 / +0.9
     - 015
   * - ``chain_group``
     - FF
     - 5,593
     - 445
     - 458.0
     - 5.22%
     - 625.4
     - +12.8 / +2.2
     - 015
   * - ``skimmer_cal``
     - SS
     - 19,155
     - 0
     - 1,921.7
     - 20.89%
     - 547.7
     - -85.4 / -110.4
     - 017
   * - ``skimmer_cal``
     - TT
     - 19,155
     - 0
     - 1,921.7
     - 20.89%
     - 547.7
     - -75.6 / -86.3
     - 017
   * - ``skimmer_cal``
     - FF
     - 19,155
     - 0
     - 1,921.7
     - 20.89%
     - 547.7
     - -71.8 / -72.7
     - 017

The share counts the cells that the repair marked as hold buffers and the other
``HB*`` delay cells, against all standard cells but fill, decap and taps. The top's worst
hold is from flat timing with each partition copy on its parasitics.

The rows below are filled from ``make check-hold-share`` on the first routed layout after
the clock closure, and name its run record. That run has not been made.

.. list-table:: After the clock closure (not run)
   :header-rows: 1

   * - Level
     - Corner
     - Hold buffers
     - Other delay cells
     - Area (um2)
     - Share
     - Allowance (um2)
     - Worst hold, func / shift (ps)
     - Run
   * - ``chain_group``
     - SS
     -
     -
     -
     -
     - 625.4
     -
     -
   * - ``chain_group``
     - TT
     -
     -
     -
     -
     - 625.4
     -
     -
   * - ``chain_group``
     - FF
     -
     -
     -
     -
     - 625.4
     -
     -
   * - ``skimmer_cal``
     - SS
     -
     -
     -
     -
     - 547.7
     -
     -
   * - ``skimmer_cal``
     - TT
     -
     -
     -
     -
     - 547.7
     -
     -
   * - ``skimmer_cal``
     - FF
     -
     -
     -
     -
     - 547.7
     -
     -

What is open
============

The block is not signed off. The views are those of the first full pass, and each item
below stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Figure
     - Run
   * - Hold at the top in ``shift``, on the crossings between the four trees
     - -110.4 ps at SS, -86.3 at TT, -72.7 at FF (flat)
     - 017, 018
   * - Flat hold at the top in ``func``, on port paths and ``coef_ready``
     - -85.4 ps at SS, -75.6 at TT, -71.8 at FF
     - 017
   * - Hold buffers and delay cells at the top
     - 20.89% against 7% (1,921.7 um2 against 547.7)
     - 017
   * - Insertion delay at SS
     - ``core_clk`` 766.8 ps, ``smp_clk`` 758.8 ps, against 650
     - 017
   * - Partition clock pins in ``shift``
     - 51 ps apart at SS against 30
     - 017
   * - Flat crossing hold inside the partitions in ``shift``
     - -30.1 ps at SS, -22.0 at TT, -24.2 at FF
     - 017
   * - Static drop inside a partition
     - 1.90% on VDD, 1.92% on VSS, against 0.75%
     - 016
   * - Power and static drop of the top
     - not measured
     - 018
   * - Slew on ``scan_en`` at the pass-through registers
     - 0.351 ns against 0.32 ns
     - 018
   * - ``smp_clk`` port on the north edge
     - on the west edge in these views
     - 017

The clock closure addresses the first six items, and the macro straps in the partition
the seventh (specification, *Clock insertion budget* and *Supply*). The views will be
written again from that layout by the same target.
