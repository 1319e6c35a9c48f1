====================================
001 Trial synthesis of the partition
====================================

The partition was synthesized at SS with its registers kept and every flop mapped to
DFFHQN, first at ``L = 4`` as planned. The run decided two things: which threshold
voltages synthesis may use, and the number of lanes.

With RVT and LVT only, the netlist needed 15% more cells and 7% more area for the same
clock than with SLVT added, so synthesis reads all three flavours. The first netlist
put 27.9% of its cells on SLVT, right at the specification's 28% limit. The layout
flow therefore keeps SLVT out of its own repairs (``DONT_USE_CELLS``).

The specification sets ``L`` to the value whose partition comes nearest 38,000
cells. After the lane pipeline was split, ``L = 4`` gave 59,332 cells (56% above),
and ``L = 2`` gave 42,370 (11.5% above), so ``L = 2`` was chosen in the RTL's
package of constants. ``L = 3`` passes the reference model but the RTL's decorrelation order
supports only 1, 2 and 4 lanes, and ``L = 5`` fails the model's matrix read-rate
check. Neither was synthesized. Most registers are the gradient accumulators (3,264),
the working coefficients (3,072) and the sample FIFO (2,084).

.. list-table::
   :header-rows: 1

   * - Netlist
     - L
     - Cells
     - Registers
     - Area with macros
     - SLVT
     - Clock by the estimate
   * - first RTL, RVT, LVT and SLVT
     - 4
     - 58,404
     - 12,162
     - 12,207 um2
     - 27.9%
     - met, 1 ps
   * - first RTL, RVT and LVT
     - 4
     - 67,049
     - 12,162
     - 13,045 um2
     - 0%
     - met, 4 ps
   * - lane pipeline split
     - 4
     - 59,332
     - not recorded
     - not recorded
     - 11.7%
     - not recorded
   * - chosen
     - 2
     - 42,370
     - 11,389
     - 10,252 um2 (6,926 um2 of standard cells)
     - 11.3%
     - not recorded

The timing here is a wire-load estimate, and the macro area and SRAM timing come from
the abstract, typical-only SRAM models, so both are estimates. The placed timing is in
run 003.
