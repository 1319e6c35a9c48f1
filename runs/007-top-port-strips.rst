===================================
007 Port register strips of the top
===================================

The first placement of the top used a placeholder partition abstract (130 x 110 um,
517 pins on M5 at the south edge, M6 supply straps), a 120 um spine and a die of
560 x 350.3 um. The pass-through port registers were confined to 20 um strips at the
west and east ends of the spine. The port buffers, inserted before global placement,
and the ``QN`` inverters behind the registers joined no region and were placed
outside the strips, so every bus bit crossed a strip edge two or three times::

    Tightest area (534.7, 234.8) (536.9, 237.1) um: 130% ...; 0.7% of the die is above 100%.
    Total overflow 15,274 (M2 4,881, M4 4,982, M6 5,409), all at x = 22.8 and x = 535.8 (strip edges)

The floorplan generator now puts every cell between a port and its register (``QN``
inverters, reset gates) into the strip's group. Port buffering moves after global
placement (``DONT_BUFFER_PORTS = 1``, with a post-placement step that buffers the
ports), and each new buffer is placed on the cell that it serves and joins that
cell's group.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Tightest GCell
   * - buffers outside the strips
     - 15,274
     - 130% at the east strip edge
   * - buffers in the strips
     - 1,421
     - 106% beside feedback SRAM 0

The remaining overflow sat around the feedback SRAMs and was taken up in run 008.
Timing was not judged in this run.
