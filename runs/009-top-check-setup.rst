===============================
009 Constraint check of the top
===============================

The timer's constraint check, run on both modes of the top, flagged these ports:

* the reset ports, because a maximum delay alone gives no arrival,
* ``scan_in`` and ``scan_out`` in ``func``, which had no delay,
* ``scan_clk`` in ``func`` and the functional clock ports in ``shift``, which had
  neither a delay nor a clock.

Each reset port now gets an input delay of 0 ps on its own clock under the existing
maximum-delay bound. The scan ports get delays under their false paths. In each mode
the clock ports that the mode does not use are held at 0 by case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - Before
     - After
   * - ``func``
     - resets, scan ports and ``scan_clk`` flagged
     - clean except the 192 partition ``scan_in`` pins
   * - ``shift``
     - functional clock ports flagged
     - clean

The 192 partition ``scan_in`` pins in ``func`` are reached only by the cut scan
paths. Whether they remain flagged depends on the arcs of the partition's timing
view, which this run did not have.
