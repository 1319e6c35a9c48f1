=======================
022 Top clock structure
=======================

The first full pass (run 017) left the top's trees to the tree builder from the ports.
That gave 767 ps of ``core_clk`` insertion at SS against 650, four trees whose latencies
differed by up to 500 ps in shift, 51 ps between a partition's two clock pins in shift, and
hold buffers at 20.9% of the top's cell area, most of them on crossings in shift.

The structure is now built by script. ``flow/skimmer_cal/clock_trunk.tcl`` runs ahead of the
tree builder and finds the clock nets, muxes, partition pins and sinks by query:

- ``smp_clk``'s port moves to the north centre beside ``core_clk`` (``doc/interface.rst``).
  Repeaters take each port to its mux, the first at the spine's north edge where the channel
  between two partitions enters the spine, then about every 100 um (the SLVT BUFx24 stage
  measured 31 to 36 ps over 75 um at SS).
- The four muxes stand side by side at the spine centre, in SLVT, behind one ``scan_clk``
  buffer, and each drives a root buffer.
- ``core_clk`` and ``smp_clk`` each run an H-tree from the root: a repeater halfway to each
  half's branch buffer, the branch between its two columns, and a tap on the spine's centre
  line below each column's two partition pins. Every trunk net has a rule of double width
  and spacing and is kept from the tree builder. Both clocks get the same cells at the same
  places.
- Each tap also drives a segment to a leaf for the top's registers nearest its column; each
  port register bank (the pass-through input and output banks and the coefficient bank)
  hangs on a branch of its own from the root, through a segment beside the root and a
  repeater halfway to the bank. ``fb_clk`` and ``pclk`` get a leaf for their bank and one for
  the rest.
- The tree builder builds only below the leaves, in SLVT.

``flow/skimmer_cal/clock_balance.tcl`` then pads, with SLVT BUFx6f of 12.8 ps a stage at SS:
every column's leaf until its registers arrive with the partitions' registers in that
column (pin arrival plus the partition's own latency from its views, 201.9 ps at SS), each
bank to the mean of the columns plus its offset, and ``fb_clk``'s and ``pclk``'s leaves
until their registers arrive as late after their muxes as ``core_clk``'s partitions'
registers after theirs. In shift the four trees then agree at every crossing.

Steps, each a top run on the partition of run 021 (``make final-skimmer_cal``, then
``make check-implementation``):

.. list-table::
   :header-rows: 1

   * - Step
     - Hold buffers
     - Cause of what remained
   * - first pass (run 017)
     - 19,155, 20.89%
     - four trees up to 500 ps apart in shift
   * - trunks and H-tree, tree builder below, no pads (trial on the placed top)
     - not routed
     - the top's registers at 408 ps against the partitions' 517 ps at SS
   * - pads, pass-through banks 10 ps early and late
     - 10,172 inserted, 19.85%
     - pt_in into the input bank: 11,780 cells, 5.75 a bit
   * - input bank 60 ps early
     - 5,098 inserted, 8.45%
     - pt_in at -10.8 ps in func and -25.7 ps in shift at FF, 2.6 cells a bit
   * - banks on their own branches, input bank 130 ps early
     - 492 inserted, 0.96%
     - block skew of ``smp_clk`` 146 ps against 120
   * - input and output banks 50 ps early and late, delay cells free for all repairs
     - 11.71% (15,107 cells)
     - the repairs used the delay cells as ordinary buffers, and pt_in took one a bit

Figures of the run with the input bank 130 ps early, flat on eight partition copies at SS:

.. code-block:: text

   PASS insertion_core_clk_SS 555.41 ps (limit 650)    insertion_smp_clk_SS 541.79 ps
   PASS skew_core_clk_SS 44.91 ps block-wide (limit 120)
   FAIL skew_smp_clk_SS 146.05 ps block-wide (limit 120), bus_r1[992] to bus_r2[0]
   PASS shift_pins_SS +3.27 ps between core_clk and smp_clk of u_group7 (limit 30)
   PASS shift_crossing_SS -16.58 ps from pclk to core_clk (limit 30), 2285 endpoints
   PASS hold_share 0.96% of standard-cell area (72.0 of 7478.1 um2, 878 cells)

The remaining trade is between pt_in's hold, which wants the input bank early against the
register at the mean arrival, and the 120 ps block skew. The delay cells are now free for
hold repair alone, and the input bank goes 95 ps early with the output bank at the
partitions' time.
