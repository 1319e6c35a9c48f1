===============================
019 Supply grid over the macros
===============================

The partition's grid gives every macro its own M5 straps, the partition was rebuilt to
GDS and its views, and the static drop was measured at both levels on the workload.
The partition now meets its 0.75% share on both rails. The top, measured once as built
on the partition's views, misses its 2.25% share at the feedback SRAMs for the same
reason the partition missed it before.

Cause
=====

Run 016 failed the partition's IR check at the register file:

.. code-block:: text

   fail drop/VDD: 1.8954 % (at most 0.75), 13.3 mV at u_decorrelation_control.u_matrix.u_macro (77.998, 106.8)
   fail drop/VSS: 1.9157 % (at most 0.75), 13.4 mV at u_decorrelation_control.u_matrix.u_macro (77.998, 106.8)

Every macro has its supply on M4 stripes that span it from west to east. The grid had
no straps of its own over the macros, so each macro reached the M6 strap pins only
through the core's M5 straps, one VDD and VSS pair every 5.4 um, that happened to cross
it. The register file is 8.36 um wide and was crossed by one strap a rail. Its 19 VDD
stripes then fed 2.9 mA (2 mW, the specification's estimate) through 18 V4 vias and
6 V5 vias.

Fix
===

``flow/chain_group/pdn.tcl`` defines a macro grid for each master that the partition
places. Each has M5 straps (0.12 um wide, 0.072 um apart, a pair every 1.08 um),
centred on the macro and at least 0.5 um inside both edges, so that the M4 signal pins
on the pin edge stay free in either orientation (R0 and MY). Over the macro and its
2 um halo they replace the core's M5 straps. Every strap crosses every M4 stripe of its
rail and takes a via there, and a two-cut via joins it to every core M6 strap that
crosses the macro. The macro grids draw no M6, because the core's M6 straps already
cross every macro every 5.4 um and are the partition's supply pins, which the top's M7
reaches. An M6 strap of a macro grid would cut them at every macro. The partition's
LEF written after the rebuild is identical to the one before it.

Straps and vias on VDD over each macro, counted in the routed DEFs (VSS is alike):

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - M5 straps, run 015
     - M5 straps, run 019
     - V4 vias, run 015
     - V4 vias, run 019
     - V5 vias, run 015
     - V5 vias, run 019
   * - ``fakeram_256x128`` (two)
     - 16.72 x 84.0
     - 4
     - 15
     - 327
     - 1,635
     - 60
     - 225
   * - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 3
     - 15
     - 84
     - 420
     - 12
     - 60
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1
     - 7
     - 18
     - 126
     - 6
     - 42

The top's feedback SRAMs (``fakeram7_256x32``, 8.36 um wide, upright) had the same
fault: one or two of the top's M5 straps a rail, 55 to 110 V4 vias and 2 to 4 V5 vias.
The grid section of ``flow/skimmer_cal/floorplan.py`` now gives them the same straps
(7 pairs, offset 0.844 um), with M4 to M5 and M5 to M6 connections. The top was not
rebuilt in this run, so this part is checked only by the grid generator on the top's
floorplan database (385 V4 and 14 V5 vias a rail for each SRAM), and not routed or
measured.

IR sources of the top
=====================

The top's configuration named no supply sources, so its IR check would have fed each
rail over its block pins, the ends of the M9 straps on the north and south die edges.
``flow/skimmer_cal/ir_sources.py`` also placed the bumps on a 25 um checkerboard, which
gave each rail 180 bumps, against the specification's 50 um pitch a rail (about 77 on
the planned die). It now puts each rail on its own 50 um square grid, with the VSS grid
shifted by 25 um in x and y, and gives each bump three points on each of its rail's M9
straps under its 16 um pad. On the top's DEF that is 96 VDD bumps (576 points) and
84 VSS bumps (504 points). ``signoff/skimmer_cal.toml`` includes the file that the
script writes, ``build/skimmer_cal/floorplan/ir_sources.toml``.

Rebuild of the partition
========================

``make final-chain_group views-chain_group PNR_THREADS=3`` redid every stage from the
floorplan, since the build folder had moved. The router reported no DRC violation.
The flow's final report shows setup met and a hold miss in shift at the scan input of
the tap register. The same report of run 015's build gave -10.6 ps.

.. code-block:: text

   wns max 0.0
   wns min -26.6
   u_tap_register.sample_data[16]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  277.51  250.96  -26.56 (VIOLATED)

``scripts/check_routed.py`` fails on it, since ``signoff/pending`` has no
``routed_hold_chain_group`` row. The sign-off timing check (``--only slack``) agrees.
Setup passes at +25.2 ps (+25.1 ps in run 016), but one endpoint misses hold in shift
at every corner, where run 016 had +1.4 ps:

.. code-block:: text

   fail hold/shift/SS: -0.024249 ns (at least 0), scan_in[0] to u_tap_register.sample_data[16]$_DFF_P_/SI; 1 of 23244 endpoints miss
   fail hold/shift/TT: -0.016501 ns (at least 0), scan_in[0] to u_tap_register.sample_data[16]$_DFF_P_/SI; 1 of 23244 endpoints miss
   fail hold/shift/FF: -0.012767 ns (at least 0), scan_in[0] to u_tap_register.sample_data[16]$_DFF_P_/SI; 1 of 23244 endpoints miss

The path runs from the port through its port buffer into the first flop of chain 0,
with 35 ps of data delay. The check counts the input delay from the clock of a FIFO
register (217 ps at SS), and the tap register's leaf clocks the flop 40 ps later. The
flow's hold repair, which times the port against its own reference, left the path
without a delay cell. The grid does not touch this path, which moved with the placement
of the rebuilt partition.

Measurements
============

Both runs were ``signoff run ... --only power,ir`` on the workload. The partition's
power is 54.9 mW, the top's own power 51.4 mW. Every figure rests on the
specification's SRAM power and on typical-only SRAM models, so all of them are
estimates. ``scripts/ir_by_master.py`` reads the check's voltage files and the DEF and
gives the worst drop of each macro master and of the standard cells.

.. list-table:: Partition, worst drop in mV (% of 0.7 V)
   :header-rows: 1

   * - Where
     - VDD, run 016
     - VDD, run 019
     - VSS, run 016
     - VSS, run 019
   * - ``fakeram_256x128``
     - 2.02 (0.29)
     - 0.68 (0.10)
     - 1.99 (0.28)
     - 0.68 (0.10)
   * - ``fakeram7_128x64``
     - 3.59 (0.51)
     - 1.61 (0.23)
     - 3.74 (0.53)
     - 1.61 (0.23)
   * - ``fakeregfile_64x64``
     - 13.27 (1.90)
     - 3.15 (0.45)
     - 13.41 (1.92)
     - 3.00 (0.43)
   * - standard cells
     - 3.49 (0.50)
     - 4.36 (0.62)
     - 3.33 (0.48)
     - 4.38 (0.63)
   * - partition, worst
     - 13.3 (1.90)
     - 4.36 (0.62)
     - 13.4 (1.92)
     - 4.38 (0.63)

.. code-block:: text

   pass drop/VDD: 0.62286 % (at most 0.75), 4.36 mV at clkbuf_leaf_42_core_clk (20.79, 101.79)
   pass drop/VSS: 0.625 % (at most 0.75), 4.38 mV at clkbuf_leaf_42_core_clk (20.79, 102.06)
   fail pending/drop/*: nothing fails under the pending row chain_group:ir:drop/*: remove the row

The worst point is now the ``core_clk`` leaf buffer (BUFx16f) that drives the west
capture SRAM's clock pin. It stands at the north-east corner of that SRAM's halo,
where its row is fed over the M1 and M2 rails from the nearest core M5 strap, 2.4 um
to the east.

.. list-table:: Top as built (run 017), worst drop in mV (% of 0.7 V), run 019
   :header-rows: 1

   * - Where
     - VDD
     - VSS
   * - ``fakeram7_256x32``
     - 28.04 (4.01)
     - 17.83 (2.55)
   * - standard cells
     - 11.62 (1.66)
     - 12.17 (1.74)
   * - partition pins
     - 0.06 (0.01)
     - 0.06 (0.01)

.. code-block:: text

   fail drop/VDD: 4.0054 % (at most 2.25), 28 mV at u_feedback_store.g_macro[1].u_ram.u_macro (321.448, 170.208)
   fail drop/VSS: 2.5467 % (at most 2.25), 17.8 mV at u_feedback_store.g_macro[0].u_ram.u_macro (293.116, 169.824)

.. list-table:: Both levels against the 3% per rail, run 019
   :header-rows: 1

   * - Rail
     - Partition (limit 0.75%)
     - Top (limit 2.25%)
     - Sum (limit 3%)
   * - VDD
     - 0.62%
     - 4.01%
     - 4.63%
   * - VSS
     - 0.63%
     - 2.55%
     - 3.18%

The top's figures leave out the partitions' current. The top's power check gave every
``chain_group`` copy 0 W (``power/instances.tsv``), and noted that the partition's power
was only what its Liberty view states, which is none. The configuration names the
partition's report at ``build/signoff/chain_group/report.json``. For this run that
file was a copy of the partition's ``--only power,ir`` report above, because the first
attempt stopped on its absence. The top's drop over the partitions, and at the spine
cells that the partitions' current crosses, is therefore not measured.

Commands
========

.. code-block:: text

   make final-chain_group views-chain_group PNR_THREADS=3
   signoff run signoff/chain_group.toml --only power,ir --out build/signoff/group_ir
   signoff run signoff/chain_group.toml --only slack --out build/signoff/group_slack
   python3 scripts/ir_by_master.py --def build/chain_group/final/chain_group.def \
     --lef $PLATFORM_DIR/lef/fakeram_256x128.lef --lef $PLATFORM_DIR/lef/fakeram7_128x64.lef \
     --lef $PLATFORM_DIR/lef/fakeregfile_64x64.lef --supply 0.7 \
     --power build/signoff/group_ir/ir/VDD.voltage.csv --ground build/signoff/group_ir/ir/VSS.voltage.csv
   python3 flow/skimmer_cal/ir_sources.py --def build/skimmer_cal/place/floorplan.def \
     --out build/skimmer_cal/floorplan/ir_sources.toml
   signoff run signoff/skimmer_cal.toml --only power,ir --out build/signoff/top_ir
   python3 scripts/ir_by_master.py --def build/skimmer_cal/final/skimmer_cal.def \
     --lef $PLATFORM_DIR/lef/fakeram7_256x32.lef --lef build/chain_group/views/chain_group.lef \
     --supply 0.7 --power build/signoff/top_ir/ir/VDD.voltage.csv --ground build/signoff/top_ir/ir/VSS.voltage.csv

The run 016 figures per macro come from the same script on that run's voltage files
and the routed DEF of run 015.

Not done or not checked
=======================

- No whole sign-off run of the rebuilt partition. Of its checks only power, ir and slack
  ran, and slack fails on the one scan input path above. The router found no DRC
  violation, but the sign-off DRC, LVS and the other layout checks did not run on the
  new layout.
- ``signoff/pending`` still lists ``chain_group:ir:drop/*`` and ``skimmer_cal:power``,
  under which nothing fails any more, and its ``skimmer_cal:ir`` row does not yet give
  the figures above.
- The top was not rebuilt on the new partition, nor with its new SRAM straps, and its
  IR check ran once, without the partitions' current.
- The make rule that writes ``ir_sources.toml`` is not a prerequisite of the top's
  sign-off run, so a clean build must run ``make ir-sources-skimmer_cal`` before it.
- Current density was not judged.
