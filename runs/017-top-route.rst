===============================
017 Top clock tree and routing
===============================

The top was built on the routed partition's views: its LEF, its GDS and one Liberty
view for each of SS, TT and FF, each written in a session with that corner alone and
from an SDC without the driving cell. The clock muxes of ``core_clk`` and ``smp_clk``
are fixed at the spine centre, on a row clear of the feedback SRAMs' halos.

With all three corners loaded, the tree builder balanced the top against a partition
latency that no corner has: the partition pins arrived at 145 ps and the top's own
registers at up to 733 ps at SS, about 250 ps later than the partitions' registers.
The tree is now built with the slow corner alone, and the repair after it sees all
three. The partitions' registers and the top's then lie within 47 ps on ``core_clk``
and 36 ps on ``smp_clk`` at SS (``make check-clocks``).

.. list-table::
   :header-rows: 1

   * - Figure (flat, SS)
     - Limit
     - Result
   * - insertion ``core_clk`` / ``smp_clk``
     - 650 ps
     - 767 / 759 ps (548 / 548 at TT, 424 / 433 at FF)
   * - skew block-wide ``core_clk`` / ``smp_clk``
     - 120 ps
     - 47 / 36 ps
   * - skew within a partition
     - 60 ps
     - 31 ps
   * - shift, ``core_clk`` pin minus ``smp_clk`` pin
     - 30 ps
     - -51 ps (-35 at TT, -29 at FF)
   * - hold buffers
     - 7% of cell area
     - 20.89% (19,155 buffers, 1,921.7 of 9,198.8 um2)

The cause of the hold buffers and of the remaining hold misses is the same. In shift
the test clock drives all four trees, whose latencies differ by up to 500 ps (``pclk``
about 150 ps, ``core_clk`` up to 770 ps), and the sign-off command checks hold on the
functional D inputs of every crossing in that mode. The repair put 10,147 buffers on
those paths after the tree and could not close them: the routed top misses hold by
110 ps at SS in shift, for example ``u_apb_bridge.request_word[8]`` into
``u_registers.word[8]``. A tree built in shift mode, tried once on the placed top with
one test clock through all four muxes, balanced the trees but put the registers at up
to 901 ps, so it was not taken.

Two constraint faults were mended on the way. The scan ports of the chains on
``smp_clk``, ``fb_clk`` and ``pclk`` now keep a bound of one shift period in func
instead of the 740.7 ps crossing bound (``scan_out[171]`` missed it by 108 ps), and
the reset pins, which gate the APB and coefficient outputs, get two shift periods to
the outputs in shift, where the two 5 ns port budgets filled the whole period.

The routed top has no router DRC violation and meets setup in both modes at every
corner by the flow's report. Flat timing with each partition copy on its own
parasitics (``make check-flat-timing``) misses hold in func by 85 ps at SS, on port
paths whose reference register, as the sign-off command's SDC helper finds it on the
flat design, lies inside a partition. The insertion delay misses 650 ps at SS because
the partitions' own trees take 349 ps and the top's trunk to the spine centre and
out to the partition pins takes the rest.
