===================================
006 Scan chains after timing repair
===================================

Once the scan ports had delays (run 005), placed repair rebuffered the scan nets with
inverter pairs and put inverters into the ``QN`` trees that also feed the next scan
input. The floorplan check then failed its scan chain test, because it followed only
the first buffer on a net and stopped at inverters::

    chain 5 does not reach scan_out[5] (0 flops traced)

A breadth-first trace through buffers and inverters finds all 24 chains intact, with
0 to 26 inversions a chain. The layout was not at fault. The floorplan check now
traces the chains breadth-first through buffers and inverters.

.. list-table::
   :header-rows: 1

   * - Trace
     - Chains found
     - Flops a chain
   * - first buffer only, stops at inverters
     - fails at chain 5, 0 flops traced
     - not measured
   * - breadth-first through buffers and inverters
     - 24 of 24
     - 464 to 465 on ``smp_clk`` (5 chains), 477 to 478 on ``core_clk`` (19 chains)

Every chain stays under the 600-flop limit, and none ends on a first synchronizer
stage. A shift simulation through the chains has not been run.
