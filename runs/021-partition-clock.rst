=============================
021 Partition clock structure
=============================

The first full pass left the partition's trees to the tree builder from the pins, in RVT.
They took 349 ps from the ``core_clk`` pin at SS against the 250 ps that the insertion
budget gives the partition, and ``smp_clk`` arrived 88 ps earlier than ``core_clk``, which
the top then saw in shift as a 51 ps mismatch between the two pins.

Trial trees on the placed partition (tree builder's own estimate at SS, before routing):

.. list-table::
   :header-rows: 1

   * - Clock cells
     - Leaf slew aim
     - ``core_clk`` latency
     - ``smp_clk`` latency
   * - RVT (first pass)
     - 37.5 ps
     - 318 to 330 ps
     - 212 to 215 ps
   * - RVT
     - 60 ps
     - 285 to 306 ps
     - 226 to 229 ps
   * - LVT
     - 37.5 ps
     - 232 to 253 ps
     - 154 to 166 ps
   * - SLVT
     - 37.5 ps
     - 188 to 212 ps
     - 132 to 141 ps
   * - SLVT, clusters of 32
     - 50 ps
     - 184 to 203 ps
     - 128 to 140 ps

The partition now builds its clock structure by script (``flow/chain_group/clock_trunk.tcl``
ahead of the tree builder, ``flow/chain_group/clock_balance.tcl`` after it). Each pin gets
a root buffer and a trunk of double width and spacing to a tap buffer, at the core's centre
for ``core_clk`` and at the centre of its registers for ``smp_clk``; the trunk nets are kept
from the tree builder, which builds below the taps in SLVT with clusters of 32 and a 50 ps
slew aim. After the tree, pads of BUFx4f SLVT go in front of the ``smp_clk`` tap until its
registers arrive with ``core_clk``'s (three pads, 13.7 ps each). SLVT stays at 5.4% of the
cells against the 28% limit. The views step writes each corner's mean latency from the pins
(``chain_group_CORNER.latency``), which the top balances its own registers against.

The shift constraints now assume that the two pins differ by the 30 ps match plus the OCV of
the top's trunks that are not common to both (about 25 ps at SS), 55 ps in all, and the
repair after the tree holds the crossings against that.

Routed partition (``make final-chain_group views-chain_group``, commit ``4ef8e83``'s flow,
and ``make check-implementation``):

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (run 015)
     - Now
   * - ``core_clk`` mean latency from the pin, SS / TT / FF
     - not measured
     - 201.9 / 156.2 / 132.1 ps
   * - ``smp_clk`` mean latency from the pin, SS / TT / FF
     - not measured
     - 198.4 / 150.7 / 125.6 ps
   * - ``core_clk`` insertion from the pin, SS (limit 250 in the budget)
     - 349 ps
     - 250.9 ps
   * - skew ``core_clk`` / ``smp_clk``, SS
     - 31 / 8 ps
     - 35.2 / 12.1 ps
   * - hold buffers and delay cells
     - 458.0 um2, 5.22%
     - 362.5 um2, 4.26%
   * - routed hold, worst
     - 0.0 ps
     - -0.3 ps at FF in shift (flat -0.26 ps)

The -0.3 ps at FF is left to the ECO stage after routing. The insertion from the pin is
0.9 ps over the partition's 250 ps share at the farthest register, which the 50 ps reserve
covers; the limit judges the top's figure, port to register (runs/022). Figures that include an SRAM rest on
the typical-only SRAM views and are estimates.
