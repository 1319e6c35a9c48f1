===========================================
004 Supply pins of the partition's abstract
===========================================

The first abstract of the placed partition was written with the M6 straps extended
to the boundary. Its ``VDD`` and ``VSS`` pins then held only the 0.032 um slivers at
the die edge, which the top's M7 straps cannot reach::

    RECT 0 120.633 0.032 120.921

Without the extension each supply pin is the whole strap across the core::

    RECT 1.08 120.633 142.56 120.921

The straps are no longer extended. Timing and placement did not change.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Supply pin shape on M6
     - Reachable from M7
   * - straps extended to the boundary
     - 0.032 um sliver at the edge
     - no
   * - straps within the core
     - 141.48 um strap across the core
     - yes

The connection itself is checked only when the top's grid is built on the routed
partition, and the top's IR drop has not been run.
