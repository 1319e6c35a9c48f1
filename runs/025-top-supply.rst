==================================
025 The top's static drop
==================================

Run 023 failed the top's ``ir`` check at 3.17% on VDD (u_group2) and 2.74% on VSS
(u_group4) against the top's 2.25% share of the 3% a rail; the partition meets its 0.75%
share (0.51% VDD in this session's partition run). This record reads the check's own files
before changing the grid, then gives the attempts. Every drop rests on the partitions' power
from their own sign-off run (54.82 mW each) and on the feedback SRAMs' abstract,
typical-only models, and is an estimate.

Layouts: the top rebuilt by this session's flow at commit ``94976dc`` (scan_en fix, grid as
in run 023: M7 0.544 um a pair every 10.8 um over the whole core, M8 and M9 1.6 um a pair
every 8 um), then one rebuild per attempt, each from the floorplan on, at 8 threads. Each was
judged with ``signoff run signoff/skimmer_cal.toml --only power,ir`` in a folder of its own.
The figures below were read from ``ir/VDD.current.csv``, ``ir/VSS.current.csv`` and the two
voltage files by ``scripts/ir_diagnosis.py`` and ``scripts/ir_map.py`` (commit ``0adae2c``).
The current file holds each segment's two nodes (a layer and a place) and its current, and
neither widths nor cut counts, so the diagnosis takes those per layer from its arguments. For
each partition it lists the nodes inside the outline that only take current in, their
voltage and the share of each pin-layer via. It then follows the worst path from the
partition's worst node up to a source, at each node to the neighbour on the same or a higher
layer that carries the largest current, and sums each step's drop (sheet resistance times
length over width for a wire, cut resistance over the cut count for a via) by layer. The sum
is printed beside the check's own drop as a test of the widths and cuts given. The maps give
each 1 um pixel the worst drop of the instances whose supply pin lies in it, and fill a
partition's outline with its one reported voltage.

Diagnosis of the base layout
============================

Power 482.2 mW at the top, of which the eight partitions are 438.6 mW (78.3 mA each).

How a partition's current enters the top's grid
-----------------------------------------------

Each partition has 23 VDD and 23 VSS pins, M6 straps 0.288 um wide across its whole width
(1.08 to 142.56 um). The top's M7 straps cross each pin 13 times a rail, with a V6 array of
4 x 7 cuts at each crossing: 299 V6 arrays a partition and rail.

The current file holds, on each of the 23 pin shapes of a partition, one M6 node with no via
at the partition's centre in x (79.884 um for u_group0, 382.86 um for u_group2), and every
M6 segment of the shape carries current towards it:

.. code-block:: text

   M6,65.4500,318.4170,M6,76.2500,318.4170,3.868e-04
   M6,76.2500,318.4170,M6,79.8840,318.4170,2.424e-03
   M6,79.8840,318.4170,M6,87.0500,318.4170,1.116e-03
   M6,87.0500,318.4170,M6,97.8500,318.4170,2.271e-04
   M6,11.4500,318.4170,M6,22.2500,318.4170,2.662e-07

(u_group0, VDD, the pin at y = 318.417; 2.4 mA in the 3.6 um next to the centre node, a
fraction of a microampere at the pin's west end.) The voltage file reports the partition as
one terminal at that point (``u_group0,VDD,M1,79.8840,318.4170``). So the check takes each
hardened block's current at one point of each of its supply pin shapes, the shape's node
nearest the block's centre, and not along the shape where the block's own grid (M5 straps
every 5.4 um under the pins) takes it. That is how the check models a hardened block, not
how the layout is drawn: the pins span the block, and the top's vias reach them at every
crossing. The two busiest V6 arrays of each pin shape carry 76 to 84% of the partition's
current; the four busiest, 91 to 94%.

The worst path
--------------

From the worst point, each step to the neighbour on the same or a higher layer with the
largest current, to the M9 strap under a bump; each step's drop is its current times its
resistance (the check's sheet resistances: 0.38 ohm a square on M6, 0.401 on M7 to M9;
8.2 ohm a cut on V6 and V7, 6.3 on V8; cut counts from the DEF's via rules). The path's sum
lies within 5 to 9% of the check's figure.

.. list-table::
   :header-rows: 1

   * - Step
     - VDD, u_group2 (22.19 mV by the check)
     - VSS, u_group4 (19.15 mV by the check)
   * - M6, partition pin to the nearest via
     - 11.55 mV (50%)
     - 5.32 mV (26%)
   * - V6
     - 0.44 mV
     - 0.52 mV
   * - M7
     - 1.69 mV
     - 2.17 mV
   * - V7
     - 0.01 mV
     - 0.02 mV
   * - M8
     - 6.37 mV (27%)
     - 7.85 mV (38%)
   * - V8
     - 0.01 mV
     - 0.00 mV
   * - M9
     - 3.16 mV (14%)
     - 4.90 mV (24%)
   * - sum of the steps
     - 23.23 mV
     - 20.78 mV

The rails differ because each rail's M7 straps stand at a different distance from the
point where the check takes the current: VDD straps are 4.2 and 6.6 um from u_group2's
centre, VSS straps 1.2 um from it, so VDD carries the pins' current further on 0.288 um of
M6 (1.32 ohm a um). The worst VSS partitions are the west column, where the VSS bump grid,
shifted 25 um from VDD's, puts the nearest bumps further from the centre.

Spine and SRAMs
---------------

Worst standard cell in the spine 9.10 mV on VDD (1.30%, a clock leaf buffer at the spine's
centre) and 10.50 mV on VSS (1.50%, the core_clk root buffer); feedback SRAMs 13.32 mV on VDD
(1.90%) and 15.57 mV on VSS (2.22%, u_feedback_store.g_macro[0]). Run 019 gave the spine's
cells 1.66% without the partitions' current.

M7 over the partitions
----------------------

The routed DEF has no top signal wire on M7 over six of the partitions. Over u_group1 and
u_group2, the north ports' wires run down on M7: 23,554 and 24,286 um, 8.6% and 8.9% of the
M7 track length over each.

Maps (``runs/025-ir-base-VDD.png``, ``runs/025-ir-base-VSS.png``; blue no drop, red
22.2 mV): each partition is drawn in the one colour of its reported point.

Attempts
========

Attempt 1: M7 straps over the partitions twice as dense
--------------------------------------------------------

What dominated VDD was the M6 of the partition pins between the current's point and the
nearest via. The partitions' macro grid now draws its own M7 straps (0.544 um, a pair every
5.4 um, offset 1.0 um from the partition's edge; ``PARTITION_M7`` in
``flow/skimmer_cal/floorplan.py``) in place of the core's over each partition, with the same
4 x 7 V6 arrays at every pin and V7 arrays to every M8 strap: 598 V6 arrays a partition and
rail. Nothing else changed. Routing: the ECO stage ended with 0 routing violations; the
``routing``, ``slack`` and ``electrical`` checks pass (setup +20.2 ps, hold +3.6 ps).

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition pins, base
     - attempt 1
     - spine cells, base / attempt 1
     - SRAMs, base / attempt 1
   * - VDD
     - 22.19 mV, 3.17%
     - 16.98 mV, 2.43% (fail)
     - 9.10 / 9.74 mV
     - 13.32 / 13.31 mV
   * - VSS
     - 19.15 mV, 2.74%
     - 15.24 mV, 2.18% (pass)
     - 10.50 / 10.10 mV
     - 15.57 / 15.55 mV

With the partition's own 0.51% (VDD) added: 3.68% before, 2.94% after attempt 1, against 3%.
The worst VDD path is now M6 4.63 mV (25%), V6 0.38, M7 1.53, M8 8.87 (48%), M9 3.03 (16%);
VSS: M8 11.28 mV (70%). Maps: ``runs/025-ir-a1-VDD.png``, ``runs/025-ir-a1-VSS.png``.

Attempt 2: wider M8 straps
--------------------------

After attempt 1, M8 carried about half of the worst VDD path and 70% of the worst VSS
path. On top of attempt 1, the core's M8 straps were first made 1.92 um wide on a 6.0 um
pitch a pair (a third of the die's area a rail, against a fifth). Global routing of the top
then failed twice with congestion at the spine's centre (the router's congestion error, tightest area
(295.3, 145.9) um; M5 to M7 overflow), so that layout was not judged. The straps were then
made 1.92 um wide on the old 8.0 um pitch (commit ``002c14c``), within the deck's 2 um
maximum width and 1 um spacing of wide M8. Routing and ECO stage clean (0 violations,
setup +6.9 ps and hold +3.2 ps in the flow's final report).

The first judgement of this layout ran in a copy of the build whose partition had been
rebuilt, and the IR check did not take the partition's power from its sign-off report
(43.3 mW in all; not used). With the partition files of the signed-off run it gave
481.9 mW and:

.. list-table::
   :header-rows: 1

   * - Rail
     - Partition pins
     - Spine cells
     - Feedback SRAMs
     - Check
   * - VDD
     - 15.41 mV, 2.20% (u_group2)
     - 8.16 mV
     - 12.60 mV
     - pass, 2.2007%
   * - VSS
     - 14.18 mV, 2.03% (u_group4)
     - 11.31 mV
     - 15.20 mV, 2.17%
     - pass, 2.1711% at ``u_feedback_store.g_macro[0]``

Worst VDD path: M6 4.68 mV, V6 0.39, M7 1.58, M8 8.40, M9 2.10 (sum 17.18 mV against the
check's 15.41). Worst VSS path at the partitions: M8 9.95 mV of 14.63. Maps:
``runs/025-ir-a2-VDD.png``, ``runs/025-ir-a2-VSS.png``. Both rails meet 2.25%, so the work
stops here; with the partition's own drop (0.51% in its sign-off run) each rail is within
2.72% against 3%.

Attempt 3, measured and not kept
--------------------------------

Run beside attempt 2, on attempt 1's layout: the bumps placed in columns 50 um apart over
the partitions' centres, both rails in each column on alternate rows 25 um apart (each rail
still on a 50 um square grid, 96 VDD and 84 VSS bumps; ``ir_sources.py --over-partitions``).
VDD 2.0053% (14.0 mV, now at ``u_feedback_store.g_macro[1]``; partitions 12.05 mV), VSS
2.2511% (15.8 mV at ``u_feedback_store.g_macro[0]``; partitions 9.29 mV): the partitions'
drop fell by a quarter, and the feedback SRAMs, which now lie between two bump columns,
became the worst point and missed by 0.001%. Attempt 2 met both rails first, so the bump
plan stays as it was. Maps: ``runs/025-ir-a3-VDD.png``, ``runs/025-ir-a3-VSS.png``.

What limits the drop now
------------------------

Two things, on the figures above: the check's model of a hardened block, which puts each
partition's 78 mA into one column of 23 points (a quarter of the worst VDD path is still
the partition pins' M6 next to that column, and most of the M8 drop is the current
gathering towards it); and the feedback SRAMs at the spine's centre, which reach the grid
through the spine's M5 straps (0.12 um) and M6 straps (a pair every 21.6 um). A denser
spine M6 would be the next change for the SRAMs. The flow keeps attempts 1 and 2; the
release run (``runs/026``) measures the result from a clean checkout.
