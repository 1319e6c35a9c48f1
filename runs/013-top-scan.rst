=====================
013 Scan at the top
=====================

The top's own 8,056 flops were plain flops after placement, and its 16 chains on
``scan_in[207:192]`` and ``scan_out[207:192]`` were tied off. The partition's swap and
stitch scripts handled two clock domains and the partition's ports only. They now serve
both levels from ``flow/common``: each flop's domain is found by tracing its clock pin back
through clock gates, buffers and the static clock muxes to the functional clock port, every
domain gets one chain, and each further chain goes to the domain whose chains are longest.
The stitch stops before it wires anything if the chains cannot hold the flops within 600.

.. list-table::
   :header-rows: 1

   * - Level
     - Domain
     - Flops
     - Chains
     - Flops a chain
   * - ``chain_group``
     - ``smp_clk``
     - 2,323
     - 5
     - 464 to 465
   * - ``chain_group``
     - ``core_clk``
     - 9,066
     - 19
     - 477 to 478
   * - ``skimmer_cal``
     - ``pclk``
     - 81
     - 1
     - 81
   * - ``skimmer_cal``
     - ``fb_clk``
     - 374
     - 1
     - 374
   * - ``skimmer_cal``
     - ``core_clk``
     - 3,428
     - 6
     - 571 to 572
   * - ``skimmer_cal``
     - ``smp_clk``
     - 4,173
     - 8
     - 521 to 522

The partition's placed database is unchanged by the move to the shared scripts. At the
top, the floorplan check now passes its scan chain item, and no chain ends on a first
synchronizer stage.

The scan flops cost the top's worst placed path about 19 ps of extra setup time. The path
is the hop from ``u_group3/psum_data[23]`` into ``u_error_tree.input_data[3][23]``, whose
arrival rests on the partition's timing view from before its clock tree.

.. list-table::
   :header-rows: 1

   * - Top, placed, SS
     - WNS
     - TNS
     - Cells
   * - plain flops
     - -12.0 ps
     - -31.7 ps
     - 43,876
   * - scan flops, 16 chains stitched
     - -27.5 ps
     - -65.5 ps
     - 46,047

The miss is listed as pending. Not run: a shift simulation through the chains, and shift
timing in the flow, whose constraints still hold ``scan_en`` at 0 at the top.
