=====================================
015 Partition clock tree and routing
=====================================

The partition was taken from placement through clock tree, routing, fill and GDS at
8 threads. The first tree (``-max_skew 30``) gave 337 to 352 ps of latency on
``core_clk`` and 241 to 245 ps on ``smp_clk``, but hold repair then inserted 7,136
buffers, almost all on scan paths. The chains had been stitched by location before
the tree, so 7,198 hops joined flops on different leaf clock nets, and each of those
hops sees the skew between its two leaves.

.. code-block:: text

   HOLD below 15 ps: {SI same_leaf=1} 179 {SI same_leaf=0} 3600 D 228

``flow/common/scan_reorder.tcl`` now orders each chain again after the tree, leaf
net by leaf net, keeping its ports and its flops. That cut the hops between leaves to
2,355 and the hold buffers to 2,283.

The sign-off command times shift with ``scan_en`` held at 1 but still checks hold on
the functional D inputs, with one test clock on both clock pins, so the FIFO words
crossing from ``smp_clk`` to ``core_clk`` need hold there. The repair after the tree
(``flow/common/repair_after_tree.tcl``) therefore times func and shift side by side,
each at SS, TT and FF. Two faults were found on the way. The shift scenes must exist
before the shift SDC is read, because its port delays are found from their clock
arrivals (read the other way round, every scan port looked 150 ps early and 2,000
needless buffers went in). The global-route repair sees the functional mode alone and
took out 227 buffers that only shift needed, which left shift hold at -46 ps, so every
hold buffer is now marked untouchable once it is placed.

.. list-table::
   :header-rows: 1

   * - Step
     - Hold buffers
     - Routed hold, worst
   * - stitched by location, func only
     - 7,136
     - not routed
   * - ordered by leaf net, func only
     - 2,369
     - not checked in shift
   * - func and shift, shift SDC read before its scenes
     - 3,744
     - -4.4 ps
   * - func and shift, margin 14 ps
     - 4,271
     - -46.3 ps (buffers removed at global route)
   * - hold buffers kept from later repairs
     - 4,271 + 1,212 at global route
     - 0.0 ps at every corner, both modes

The final run (commit ``c3a0407``'s flow, ``make final-chain_group``) has no router
DRC violation, setup and hold met in both modes at SS, TT and FF by the flow's own
report, and hold buffers at 5.22% of the standard-cell area (458.0 of 8,766.6 um2)
by ``make check-hold-share-chain_group``. SLVT is 3.64% of cells. Insertion delay from
the partition's clock pin is 349 ps on ``core_clk`` and 261 ps on ``smp_clk`` at SS,
with 31 and 8 ps of skew. The SRAM figures rest on typical-only views and are
estimates.
