====================================
003 First placement of the partition
====================================

The floorplan generator sized the partition from the synthesized netlist of run 001
(``L = 2``) to 143.64 x 122.04 um, so that the cells fill 62% of the area left by the
macros and their 2 um halos. The specification's 130 x 110 um assumed 38,000 cells.
The capture SRAMs stand on the west (MY) and east (R0) edges, the snapshot SRAM and
the register file sit back to back at the north edge, and the 517 pins lie on M5
along the south edge. The grid has M1 and M2 rails and M5 and M6 straps every
5.4 um, with the supply pins on M6.

Timing was taken at SS with 5% derates on cells and nets (10% on the SRAM cells),
22.3 ps of setup uncertainty and ideal clocks. Before repair every failing endpoint
was in the lane accumulators and sums (``g_lane[*].u_lane.sum_real``, ``sum_imag``,
``accumulator_real``). Placed repair closed them. The worst paths after repair are
all in the lane multiplier stage and the lane accumulator, so the lane pipeline sets
the clock::

    g_lane[1].u_lane.a_real[5]           -> g_lane[1].u_lane.real_imag[0][21]   22.6 ps
    g_lane[1].u_lane.a_real[23]          -> g_lane[1].u_lane.real_imag[1][28]   23.5 ps
    g_lane[0].u_lane.b_imag_negated[6]   -> g_lane[0].u_lane.imag_imag[0][23]   24.6 ps
    g_lane[0].u_lane.imag_imag[2][7]     -> g_lane[0].u_lane.sum_real[44]       28.4 ps
    u_pass_sequencer.sum_bias[13]        -> g_lane[0].u_lane.sum_imag[28]       30.4 ps

.. list-table::
   :header-rows: 1

   * - RTL
     - Step
     - WNS ``core_clk``
     - TNS
     - Failing endpoints
   * - lane pipeline split
     - after detailed placement
     - -102 ps
     - -9,160 ps
     - 332
   * - lane pipeline split
     - after placed repair
     - +13.4 ps
     - 0
     - 0
   * - ``L = 2``
     - after detailed placement
     - -82 ps
     - -1,254 ps
     - 114
   * - ``L = 2``
     - after placed repair
     - +22.6 ps
     - 0
     - 0

.. list-table:: Placed partition
   :header-rows: 1

   * - Item
     - Result
   * - Cells
     - 47,970, of which 11,389 SDFH scan flops
   * - Threshold voltages
     - RVT 69.2%, LVT 22.1%, SLVT 8.7%
   * - Utilization of the free area
     - 62.2%
   * - Global route, M2 to M6
     - 38.2% of the tracks, overflow 2, tightest GCell at 98%
   * - Scan chains
     - 24, of which 5 on ``smp_clk`` (464 to 465 flops) and 19 on ``core_clk`` (477 to 478), none ending on a first synchronizer stage
   * - Floorplan check
     - 7 passed, 0 failed
   * - Equivalence check
     - placed netlist equal to the synthesized one, with ``scan_en`` held at 0

The SRAM timing comes from the abstract, typical-only models, so the slack is an
estimate. The clock tree, hold at every corner, shift mode, detailed routing and the
IR drop were not run.
