===========================================
008 Spine height and feedback SRAM position
===========================================

After run 007 all remaining overflow lay around the two feedback SRAMs. A count of
the nets whose horizontal route guides cross each north-south cut of the spine gave,
at 120 um with the placeholder partition::

    spine 120: busiest cut at x = 290.1 um: 2868 nets (892 routed on M2, 1148 on M4, 1103 on M6),
    M4 blocked over 42 um; M4 and M6 carry 2626 here; a spine of 128.9 um carries them on M4 and M6 alone

The cut carries about 2,870 nets, not the 2,512 of the specification's first count,
because the command words to four partitions (about 230) and their scan wires (up to
192) were left out of it. A sweep of spine height and SRAM position followed.

.. list-table:: Placeholder partition
   :header-rows: 1

   * - Spine
     - SRAM gap to the south row
     - Overflow (M2, M4, M6)
     - WNS at SS after global route
   * - 120 um
     - 3.7 um
     - 1,421 (126, 145, 1,150)
     - +7.6 ps
   * - 120 um
     - 10 um
     - 1,278 (221, 215, 841)
     - -78.8 ps
   * - 130 um
     - 3.7 um
     - 237 (18, 39, 180)
     - not run
   * - 130 um
     - 10 um
     - 150 (22, 31, 97)
     - +7.6 ps
   * - 130 um
     - 20 um
     - 34 (9, 18, 7)
     - +5.4 ps

The spine became 130 um, with the SRAMs 20 um above the south row. The -78.8 ps at
120 um is placement noise on the error adder path, which synthesis had already
missed by 21 ps, and not a floorplan effect.

With the real partition abstract of run 010 (143.64 x 122.04 um) the sweep was
repeated. The abstract spreads its pins over 120 um of each partition edge, and the
router then puts about a third of the crossing nets on M2, which the spine's cells
(8% of its area) leave free.

.. list-table:: Real partition abstract
   :header-rows: 1

   * - Spine
     - Die
     - Overflow (M2, M4, M6)
     - Tightest GCell
     - Nets at the busiest cut (M2, M4, M6)
     - Spine for M4 and M6 alone
     - WNS placed
   * - 120 um
     - 614.56 x 374.09 um
     - 22 (0, 3, 19)
     - 100%
     - 2,938 (975, 1,012, 1,077)
     - 131.4 um
     - -0.6 ps
   * - 124 um
     - 614.56 x 378.14 um
     - 29
     - 102%
     - 2,903 (945, 952, 1,104)
     - 130.2 um
     - -0.2 ps
   * - 130 um
     - 614.56 x 384.08 um
     - 9 (1, 0, 8)
     - 101%
     - 2,928 (918, 1,018, 1,109)
     - 131.1 um
     - -10.8 ps (``core_rst_n`` to ``coef_valid``)

The spine stays at 130 um. On M4 and M6 alone the busiest cut needs 131 um, so 130 um
meets the rule that leaves M2 to cells within about 1 um, and it keeps M2 free for the
clock tree, hold buffers and scan wiring that are still to come. A 120 um spine would
save 10 um of die height if detailed routing later shows M2 to spare. The slack
differences between the rows are placement noise on the partition output to top input
hops and on the ``core_rst_n`` to ``coef_valid`` path. In the final placement of run
010 the busiest cut (x = 318.1 um) carries 2,951 nets and would need 131.9 um on M4
and M6 alone.

Detailed routing was not run, so the overflow figures are a global route's. The pin
access rests on the partition's abstract, which was placed with ideal clocks.
