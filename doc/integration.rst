=================
Integration guide
=================

Skimmer-CAL is placed on the chip as one hard block, ``skimmer_cal``, of 614.56 x
384.08 um in ASAP7. It holds eight copies of the hardened partition ``chain_group`` and
34 SRAMs, and it takes its supply from bumps over its area. This guide is for you
if you place the block, route to it, build the chip's clock trees and grid around it,
or time and test it at the chip level. The function, the ports and the registers are
given in the specification and the interface specification.

Release 1.1 is a functional ECO of release 1.0's routed top (run 028, *Release 1.1: top-level
ECO*): the partition, the outline, the pins, the clock tree and every placed cell of 1.0 stay,
62 gates are swept and 157 cells are added near the register block. The views of 1.1 come
from the ECO's files. The figures below are release 1.0's. Run 028 measured the ECO top again
and found the same flat hold at every corner in both modes, the same clock insertion and skew,
the same static drop and power, and setup 0.7 ps lower in the sign-off run (+13.9 ps);
its table gives each figure of both releases.

Every figure here names the run that produced it. The layout is that of release 1.0: both
levels rebuilt from a clean checkout of commit ``1fd23ee`` by ``make signoff`` (run 026,
*Release run*). The partition is that of run 021 (*Partition clock structure*) with the
supply grid of run 019 (*Supply grid over the macros*); the top has the clock structure of
run 022 (*Top clock structure*), the ``scan_en`` tree of run 024 and the grid of run 025
(*The top's static drop*); both levels end in the ECO stage of run 020 (*ECO stage on
routing*), which writes the routed files that the hand-off reads. Clock, timing and
hold-cell figures come from ``make check-implementation`` in the release run, which times
the top flat with its eight partition copies, each on its own parasitics. The file sizes
under *Views* come from ``make handoff`` in the release run's clone after the run, whose
manifest names commit ``1fd23ee`` (clean); the read-back is kept in
``build/handoff/1.0/skimmer_cal/readback.txt``. Every figure that includes an SRAM rests on
the abstract, typical-only SRAM models and is an estimate.

Views
=====

``make handoff`` writes the views of both levels into ``build/handoff/RELEASE/LEVEL/`` and
a manifest into ``build/handoff/RELEASE/manifest.txt``, for ``RELEASE=1.3`` (the default)
or ``RELEASE=1.0``. It reads the routed files of each level from ``build/LEVEL/final``
and the partition's views from ``build/chain_group/views``; for 1.3 it reads the top's from
``build/skimmer_cal_1_3/final``, the partition's and its views from
``build/chain_group_eco``, and the top's constraints from the 1.3 sources
(``build/release_1_3/src/constraints``). It never starts the layout flow. If a file is
missing, it stops and names the targets that build it (``make final-chain_group
views-chain_group final-skimmer_cal final-chain_group_eco views-chain_group_eco
final-skimmer_cal_1_3``).
The routed files in ``build/LEVEL/final`` are those of the ECO stage (``make eco-LEVEL``),
which ends each level's flow. A routed file that is replaced in place makes the views
again on the next call. On the layouts of runs 015 and 017 the whole target takes about
two minutes at three threads.

.. list-table:: Files of the top, in ``build/handoff/1.0/skimmer_cal/``
   :header-rows: 1
   :widths: 26 14 60

   * - File
     - Size (release run, 026)
     - Contents
   * - ``skimmer_cal.gds``
     - 186.3 MB
     - The top as the flow streams it, with the partition's routed GDS in each copy and
       the SRAM abstracts drawn in
   * - ``skimmer_cal.lef``
     - 0.76 MB
     - Abstract for the chip: outline, pins with their layers and positions, obstructions,
       and the M8 and M9 supply straps as supply pins
   * - ``skimmer_cal_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 12.5, 12.3, 12.2 MB
     - Timing view of each corner, mode ``func``, with the clock latency inside the block
   * - ``skimmer_cal.v``
     - 5.2 MB
     - Routed netlist, scan chains stitched, partitions as instances of ``chain_group``
   * - ``skimmer_cal.spef``
     - 197.2 MB
     - Parasitics for SS, TT and FF
   * - ``skimmer_cal_func.sdc``, ``skimmer_cal_shift.sdc``
     - 7.2, 2.7 kB
     - Constraints of the two modes, as committed
   * - ``readback.txt``
     - 2.6 kB
     - The views read back in the timer and the placer

The partition's folder, ``build/handoff/RELEASE/chain_group/``, holds the same set without the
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

.. list-table:: Read-back of the top's views (``make handoff`` after the release run, 026; the same counts as on the layouts of runs 015 and 017)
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

.. list-table:: Pins by edge (routed top of run 022)
   :header-rows: 1
   :widths: 10 10 12 22 46

   * - Edge
     - Pins
     - Layers
     - Span (um)
     - Ports
   * - west
     - 2,084
     - M4, M6
     - y 128.208 to 255.952
     - ``pt_in``, ``fb_data``, ``fb_valid``, ``fb_clk``, ``fb_rst_n``, ``smp_rst_n``
   * - east
     - 2,114
     - M4, M6
     - y 128.208 to 255.952
     - ``pt_out``, ``coef_data``, ``coef_valid``, ``coef_ready``
   * - north
     - 506
     - M7
     - x 274.960 to 339.600
     - APB, ``core_clk``, ``core_rst_n``, ``smp_clk``, ``pclk``, ``presetn``, ``scan_clk``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``irq``
   * - south
     - 0
     -
     -
     -

.. list-table:: Clock, reset and test control ports (pin centres, routed top of run 022)
   :header-rows: 1

   * - Port
     - Edge
     - Layer
     - x (um)
     - y (um)
   * - ``core_rst_n``
     - north
     - M7
     - 307.856
     - 384.045
   * - ``smp_clk``
     - north
     - M7
     - 307.984
     - 384.045
   * - ``core_clk``
     - north
     - M7
     - 308.112
     - 384.045
   * - ``scan_clk``
     - north
     - M7
     - 308.240
     - 384.045
   * - ``scan_en``
     - north
     - M7
     - 308.368
     - 384.045
   * - ``test_mode``
     - north
     - M7
     - 308.496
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
   * - ``smp_rst_n``
     - west
     - M4
     - 0.042
     - 193.164
   * - ``fb_clk``
     - west
     - M6
     - 0.035
     - 193.104
   * - ``fb_rst_n``
     - west
     - M4
     - 0.042
     - 193.068

``smp_clk`` enters at the north centre beside ``core_clk``, and the chip must route it to
the north edge. Its reset ``smp_rst_n`` stays on the west edge. The reason for each
clock port's place is given in the interface specification (*Clock ports*). The views of
run 017 have ``smp_clk`` on the west edge.

The partition's abstract (``build/handoff/RELEASE/chain_group/chain_group.lef``) is 143.64 x
122.04 um, with all signal pins on its south edge on M5 and its supply pins on M6. You
need it only to read the top's netlist and parasitics flat.

Clocks
======

Each clock enters at one port and is distributed inside the block. In mode ``shift``
``test_mode`` makes the four clock muxes pass ``scan_clk`` to all domains, partitions
included.

The trees are built by script at both levels. At the top, repeaters take each clock port
to its mux. The four muxes stand side by side at the spine centre behind one ``scan_clk``
buffer, and each drives a root buffer. ``core_clk`` and ``smp_clk`` run an H-tree of the
same cells from their roots to the 16 partition clock pins. The leaf of the top's
registers in each column is padded until they arrive with the partitions' registers in
that column, and each bank of port registers hangs on a branch of its own from the root.
The roots and leaves of ``fb_clk`` and ``pclk`` are padded so that their registers arrive
as late after their muxes as the partitions' registers after the ``core_clk`` mux, so in
``shift`` the four trees agree at every crossing. Inside a partition each clock pin drives a root buffer
and a trunk to a tap, the tree below the tap is in SLVT, and ``smp_clk`` is padded to
arrive with ``core_clk``.

The timing views carry the latency from each clock port to the block's registers as
clock tree paths. The chip's tree must bring the clock to the port so that the chip's
registers that exchange data with the block are balanced against the port plus that
latency, because the port budgets count from a register of the block (*Port budgets*).
The four clocks are asynchronous to each other, and no latency has to match another
clock's. The views of run 017 precede the closure and carry its longer latencies. Use
views written from the closure layout, whose insertion delays are given below.

.. list-table:: Insertion delay to the farthest register or SRAM in ps (``make check-implementation`` in the release run, commit ``1fd23ee``)
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - SS
     - TT
     - FF
     - Limit
   * - ``core_clk``
     - north centre
     - 1.35 GHz
     - 553.4
     - 430.7
     - 367.4
     - 650 at SS
   * - ``smp_clk``
     - north centre
     - 491.52 MHz
     - 537.5
     - 415.7
     - 353.1
     - 650 at SS
   * - ``fb_clk``
     - west, at the spine
     - 491.52 MHz
     - 536.1
     - 412.6
     - 351.0
     -
   * - ``pclk``
     - north centre
     - 100 MHz
     - 518.0
     - 395.8
     - 331.9
     -

.. list-table:: Skew in ps, block-wide and within the worst partition copy (``make check-implementation`` in the release run, commit ``1fd23ee``)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Limit
   * - ``core_clk``, block-wide
     - 51.6
     - 40.8
     - 34.7
     - 120
   * - ``smp_clk``, block-wide
     - 113.5
     - 84.2
     - 70.0
     - 120
   * - ``core_clk``, within a partition
     - 37.6
     - 30.2
     - 27.5
     - 60
   * - ``smp_clk``, within a partition
     - 12.1
     - 11.7
     - 11.9
     - 60

Most of the ``smp_clk`` skew is intended. The pass-through input bank is clocked 95 ps
before the partitions' registers at SS, so that ``pt_in`` meets hold against the
reference register with one delay cell a bit (*Port budgets*).

If you time the block flat from the netlists, or read the partition alone, you need the
partition's own mean latency from its clock pins to its registers. The partition's views
give it in ``chain_group_CORNER.latency``, and the top's tree is balanced against these
figures.

.. list-table:: Mean latency of ``chain_group`` from its clock pins in ps (partition views of the closure layout)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 199.6
     - 154.6
     - 131.0
   * - ``smp_clk``
     - 195.1
     - 148.6
     - 124.1

In ``shift`` both clock pins of every partition carry ``scan_clk`` through trunks that part
at the ``scan_clk`` buffer. The partition's shift constraints assume 55 ps between its two
pins, the 30 ps match plus the OCV of the trunks that are not common to both, and its
crossings are repaired against that.

.. list-table:: Clocks in ``shift`` (``make check-implementation`` in the release run, commit ``1fd23ee``)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - ``core_clk`` pin minus ``smp_clk`` pin, worst partition copy (u_group1)
     - -2.5 ps
     - -2.2 ps
     - -2.0 ps
     - 30 ps
   * - Capture minus launch clock at the worst crossing between trees
     - +12.2 ps (``smp_clk`` to ``core_clk``)
     - +12.0 ps (``smp_clk`` to ``core_clk``)
     - +14.9 ps (``pclk`` to ``core_clk``)
     - 30 ps
   * - Flat hold between ``smp_clk`` and ``core_clk`` inside the partitions
     - +104.6 ps
     - +62.9 ps
     - +37.3 ps
     - 0 ps
   * - The same in the partition's own run, with 55 ps between the pins (commit ``271adcb``;
       the partition is unchanged since)
     - +80.7 ps
     - +32.8 ps
     - +4.5 ps
     - 0 ps

Port budgets
============

Every port budget counts from the clock arrival at one register of the block, the one
nearest the mean arrival of the port's clock over the top's registers at that corner, and
not from the clock port. The port registers sit at their pins. The input delay is the
time that the chip takes from its launch edge to the block's pin, and the output delay is
the time that the chip needs from the block's pin to its capture edge. With minimum
delays of 0 the block meets hold with data that change at that edge. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs see 4 fF.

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

Each bank of port registers is clocked inside the window around the partitions'
registers, on a branch of its own. At SS the pass-through input bank is 95 ps early, the
output bank on time and the feedback input bank 100 ps early, because an input bank needs
its clock early to meet hold against the reference register. The pads that set these
offsets are of the same cells as the tree, so the offsets scale with the corner. Flat
timing in the release run (commit ``1fd23ee``) meets setup and hold on every port at SS, TT and FF in both
modes, with the port references outside every partition copy.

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
``scan_en`` reaches every scan enable and every clock gate's test enable through a buffer
tree below its port, with a branch for each row of partitions, one for each port register
bank and one for the rest of the spine.

Supply
======

The block takes its supply from bumps over its area. Each rail has its own square grid of
bumps on a 50 um pitch, centred on the die, and the VSS grid is offset from the VDD grid
by 25 um in x and in y. That gives 96 VDD bumps and 84 VSS bumps. Each bump has a 16 um
pad that lands on the rail's M9 straps under it, and the IR check takes each bump as six
points on those straps. ``flow/skimmer_cal/ir_sources.py`` writes them from the floorplan
into ``signoff/skimmer_cal_sources.toml`` (``make ir-sources-skimmer_cal``).

The top's grid has M8 and M9 straps over the whole die on an 8.0 um pitch for each rail,
with VDD and VSS 4 um apart, M8 running east-west (1.92 um wide) and M9 north-south
(1.6 um wide). The LEF gives them as the shapes of the supply pins, so the chip's bumps and
grid land on them directly. M7 straps (0.544 um) take the supply down to each partition's
M6 pins: over each partition a pair every 5.4 um, with a 4 x 7 cut V6 array at each of
the 598 crossings a rail, and over the spine and channels a pair every 10.8 um. Every
macro at both levels has M5 straps of its own that take a via on each of its M4 supply
stripes (run 025 gives the reasons for each figure).

The static drop is limited to 3% of the supply on each rail, counted from the bumps to
every cell. The block uses all of it, 0.75% inside each partition (5.25 mV at 0.7 V) and
2.25% from the bumps to the partition pins and the top's cells (15.75 mV). None of the
3% is left for the chip, which must deliver the full supply at the bumps.

.. list-table:: Supply figures (estimates)
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Power of one partition on the workload (SRAMs at the specification's figures)
     - 54.8 mW
     - the partition's sign-off run (``runs/signoff.csv``)
   * - Current of each rail, one partition, at 0.7 V
     - 78.3 mA
     - the partition's sign-off run
   * - Power of the whole block on the workload
     - 481.9 mW
     - 025 (attempt 2), 026
   * - Drop inside a partition (limit 0.75%)
     - 0.51%
     - the partition's sign-off run, 026
   * - Drop from the bumps to the partition pins and the top's cells (limit 2.25%)
     - 2.20% on VDD (u_group2), 2.17% on VSS (feedback SRAM)
     - 025 (attempt 2), 026
   * - Both levels added, each rail (limit 3%)
     - within 2.72%
     - 025, 026

The top's IR check takes each partition's current at one point of each of its M6 supply
pins, at the partition's centre in x, and not along the pins (run 025 shows this from the
check's own files). The drop figures of the top are therefore worse near the partitions'
centres than a model that spreads the current along the pins would give. The worst points
are the partitions of the middle columns on VDD and the west feedback SRAM on VSS. The
eight partitions draw 439 mW on the workload and the top's own cells and SRAMs 43 mW,
above the specification's first estimate of 250 to 350 mW for the whole block.

Hold buffers and delay cells
============================

Hold buffers and delay cells must stay under 7% of the standard-cell area of each level
at each corner. One database is repaired for all three corners. The cells are the same
at each corner, and only the hold slack that they reach differs. The repair after the
tree and the ECO stage may use the delay cells ``HB1xp67`` to ``HB4xp67``, so a port or
crossing path takes one delay cell instead of a chain of buffers. The top's repair after
global routing is off, because it works in ``func`` alone without the delay cells.

.. list-table:: Hold buffers and delay cells (``make check-implementation`` in the release run, commit ``1fd23ee``; limit 7%)
   :header-rows: 1

   * - Level
     - Corner
     - Cells
     - Area (um2)
     - Share
     - Allowance (um2)
     - Worst hold (ps)
   * - ``chain_group``
     - SS
     - 3,445
     - 238.6
     - 2.82%
     - 618.7
     - +28.72
   * - ``chain_group``
     - TT
     - 3,445
     - 238.6
     - 2.82%
     - 618.7
     - +18.64
   * - ``chain_group``
     - FF
     - 3,445
     - 238.6
     - 2.82%
     - 618.7
     - +2.53
   * - ``skimmer_cal``
     - SS
     - 2,522
     - 173.4
     - 2.80%
     - 452.6
     - +8.03
   * - ``skimmer_cal``
     - TT
     - 2,522
     - 173.4
     - 2.80%
     - 452.6
     - +6.46
   * - ``skimmer_cal``
     - FF
     - 2,522
     - 173.4
     - 2.80%
     - 452.6
     - +3.16

The share counts the hold buffers and the ``HB*`` delay cells against all standard cells
but fill, decap and taps, 8,458.3 um2 in the partition and 6,186.0 um2 at the top. The
allowance is 7/93 of the other cells' area. The worst hold is the worse of ``func`` and
``shift``, from flat timing with each partition copy on its parasitics. In the first full
pass the top used 1,921.7 um2 (20.89%, runs 017 and 018).

What is open
============

Release 1.0 (commit ``1fd23ee``'s layouts, run 026) gives SIGNOFF PASS for the partition
with 28 checks passed, setup +9.6 ps, hold +2.5 ps, 8,458.3 um2 of cells and 54.8 mW
(estimate), and SIGNOFF PASS for the top with 29 checks passed, drc included, setup +14.6 ps, hold
+0.6 ps, 6,186.0 um2 of the top's own cells and 481.9 mW in all (estimate). No row of this
table is a check that the sign-off command fails, and every own check of ``make signoff``
passes. Release 1.0.1 adds tests only (run 027). ``signoff/pending`` lists three bench runs
that fail on the design, which only the project's simulator regression reads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Figure
     - Run
   * - The IR check takes each partition's current at one point of each supply pin, at the
       partition's centre, so the top's drop at the partitions is a figure of that model
     - the top meets 2.25% with 2.20% (VDD) and 2.17% (VSS), estimates
     - 025, 026
   * - Mutation survivors at the top that no bench test kills, each argued unobservable at
       the top's ports; one of them (the APB bridge's error flag reset to 1) changes
       ``pslverr`` while ``pready`` is low
     - nine at the top, none at the partition
     - 027
   * - START written in the publish after the last pass starts a capture, and PHASE reads 0
       there
     - test ``busy_writes`` with ``+start_in_last_publish`` fails
     - 027
   * - HOLD = 1 while a hold is active moves the hold to the newest bank
     - test ``held_banks`` with ``+hold_twice`` fails
     - 027
   * - The partition takes ``err_valid`` words while no pass runs (the top never sends them
       then)
     - partition test ``idle_errors`` fails
     - 027
   * - The sign-off bench runs three of the top's bench runs; the simulator regression runs
       all of them
     - 3 of 18
     - 012, 027
