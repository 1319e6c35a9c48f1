======================================================
010 Placement of the top with the partition's abstract
======================================================

The abstract of run 004 (143.64 x 122.04 um, ``L = 2``, placed with ideal clocks)
replaced the placeholder. With the same 130 um spine and channels of about 8 um the
die grows to 614.56 x 384.08 um. Synthesis of the top, with its registers kept,
gives 19,922 cells, of which 8,024 are registers.

The first placement missed ``core_clk`` by 19.1 ps from ``u_group3/psum_data[23]``
to ``u_error_tree.input_data[3][23]``. That path spends 518 ps in the partition's
ideal clock-to-output and 210 ps in wire and buffers to the spine centre. After the
scan paths in ``func`` were cut by clock (run 011), the same kind of path from
``u_group0`` met by 5.8 ps. The only miss left was ``core_rst_n`` to ``coef_valid``
at -10.8 ps, through the reset gate in the RTL (``coef_valid = stream_valid &&
core_rst_n``), which must cross from the north centre to the east edge within the
370 ps output budget.

The global route reports read::

    Layer   Usage   Overflow       M2 31.1% 1   M4 43.9% 0   M6 46.4% 8   total 9
    busiest cut x = 318.1 um: 2,951 nets (941 M2, 977 M4, 1,122 M6), 131.9 um on M4 and M6 alone

The first line comes from the third run in the table below and the second from the
final run, in which every timing group met.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - ``core_clk`` WNS
     - Worst path
   * - placeholder partition
     - 25
     - +20 ps
     - ``u_registers`` counter
   * - abstract, first placement
     - 21
     - -19.1 ps
     - ``u_group3`` psum to top input register
   * - abstract, scan paths cut by clock
     - 9
     - +5.8 ps
     - ``core_rst_n`` to ``coef_valid``, -10.8 ps
   * - abstract, final
     - 18 (M4 2, M6 16)
     - +16.7 ps
     - ``u_group7`` psum to ``u_error_tree.input_data[7][33]``

.. list-table:: Final placement
   :header-rows: 1

   * - Item
     - Result
   * - Cells
     - 44,540 without taps, of which 24,592 are buffers, mostly on the long bus and tap nets, and 7,070 taps
   * - Row area in cells
     - 8.3%
   * - Port regions
     - west 2,114 cells, east 4,295, and 4,195 of 4,605 port buffers joined them
   * - ``core_clk``
     - +16.7 ps
   * - ``core_rst_n`` to ``coef_valid``
     - +9.7 ps
   * - ``smp_clk``
     - +506.9 ps
   * - ``fb_clk``
     - +1,053 ps
   * - ``pclk``
     - +4,093 ps
   * - After global route
     - WNS +3.95 ps, TNS 0
   * - Global route
     - overflow 18, tightest GCell 101%
   * - Equivalence check
     - synthesized netlist equal to the RTL

Timing is at SS with 5% derates, 3% setup uncertainty and ideal clocks. The
``core_rst_n`` to ``coef_valid`` path moves between -10.8 ps and +9.7 ps with
placement noise alone and stays the closest path. The partition's side of every
boundary path rests on its abstract with ideal clocks and on typical-only SRAM models,
so these slacks are estimates. The clock tree, hold, detailed routing and the
stitching of the top's own scan chains were not run.
