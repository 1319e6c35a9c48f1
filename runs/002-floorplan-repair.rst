==========================================
002 Setup repair at the floorplan stage
==========================================

On the first run of the partition's flow, the stock floorplan step ran timing repair
before any cell was placed. It judged setup on wire-load models and resized 22,472
of the 59,332 instances::

    [INFO RSZ-0051] Resized 22472 instances: 6536 up, 0 up match, 0 down, 15936 VT

That spends area and leakage on estimates that placement replaces a few steps later.
The floorplan stage now runs with ``SETUP_SLACK_MARGIN=-10000``, so that no endpoint
counts as failing there, and setup is repaired once, after placement. The same
setting applies at the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Instances resized at the floorplan
     - Sized up
     - Threshold swaps
   * - before
     - 22,472
     - 6,536
     - 15,936
   * - after
     - none (no RSZ-0051 line in the log)
     - 0
     - 0

The area that placed repair spends in place of this was not compared with the figure
above.
