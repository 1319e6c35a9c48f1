====================
012 First bench runs
====================

The self-checking testbench runs the top level, with all eight partitions in RTL,
against the specification's behaviour at the ports and registers. The full
regression is 12 runs in the four-state simulator (``make sim-regression``, about
2 minutes on 4 threads), each named by its ``+test`` plusarg.

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
     - Result
   * - ``workload``
     - sustained passes, which measure the pass time
     - pass, ``FIGURE pass_cycles 20480``, ``FIGURE lanes 2``
   * - ``registers``
     - reset values, field masks, ``pslverr`` cases, ABORT, START with ABORT, the interrupt pin
     - pass
   * - ``resets``
     - each reset alone in mid-traffic, and an access in the first cycle after it
     - pass
   * - ``min_resets``
     - every reset at its minimum length, alone and together, from a random start state
     - pass
   * - ``reset_sweep``
     - resets swept across every cycle of the transfers between clocks
     - pass
   * - ``phase``
     - ``fb_phase_ps`` 0, 500 and 1000, and a jitter run that puts the phase inside the synchronizer aperture (four runs)
     - pass
   * - ``fb_gap``
     - ``fb_valid`` low inside the window and at its first cycle
     - pass
   * - ``coef_reset``
     - ``core_rst_n`` in the middle of a stream
     - pass
   * - ``snapshots``
     - stalled streams, APB holds and publishes that meet them
     - pass

The sign-off bench runs three of these (``workload``, ``registers`` and ``phase``
with ``fb_phase_ps=0``) in about 54 s. It is limited to three because the
cycle-based simulator that sign-off uses runs this design at about 3,400 core cycles
a second, and one pass alone is 20,480 core cycles (15.17 us) at ``L = 2``.

The first runs found four differences between the design and the specifications:

1. ABORT during a capture. The interface specification said that ``STATUS.BUSY``
   stays 1 until the old window ends. The design lets ``STATUS.BUSY`` fall at once
   and holds a following START, with ``STATUS.BUSY`` at 1, until the old window has
   ended.
2. An ``smp_rst_n`` during a capture left the capture neither accepted nor
   discarded.
3. A discarded capture moved ``TX_POSITION``, ``FB_POSITION``, ``STAMP_LAST`` and
   ``STAMP_RANGE``.
4. A ``SNAP_I`` read waited longer than the 10 wait states that the interface
   specification allowed.

Findings 2 and 3 were faults of the RTL. A capture is now discarded and counted when
``smp_rst_n`` is seen during it, or when it times out 2,816 core cycles after its
start. ``TX_POSITION``, ``FB_POSITION``, ``STAMP_LAST`` and ``STAMP_RANGE`` change
only on accepted captures. The stamp difference is taken as the tx stamp minus the
fb stamp, which the ``phase`` runs check through the chosen offset.

Findings 1 and 4 were settled in the interface specification to the design's
behaviour. For ABORT, the design gives the same protection as the old rule, since the
next capture still cannot meet the old window, and you see the abort take effect at
once instead of after up to 2,816 cycles. For ``SNAP_I``, the streamer goes first on
the partition's readback port so that its fixed-latency reads never stall, and it
takes a read slot whenever a word leaves its queue. Its pace therefore follows
``coef_ready``, and no fixed bound on the APB read's wait can hold while a stream is
stalled. The interface specification now says so.

.. list-table::
   :header-rows: 1

   * - Finding
     - Before
     - After
   * - ABORT during a capture
     - specification: ``STATUS.BUSY`` stays 1 until the window ends
     - specification follows the design: ``STATUS.BUSY`` falls, a later START waits
   * - ``smp_rst_n`` during a capture
     - neither accepted nor discarded
     - discarded and counted (RTL)
   * - discarded capture
     - positions and stamps updated
     - positions and stamps change only on accepted captures (RTL)
   * - ``SNAP_I`` wait
     - specification: at most 10 wait states
     - specification follows the design: no fixed bound while a stream is stalled
   * - regression
     - failing runs
     - 12 of 12 pass

These runs are on the RTL. Coverage and mutants have not run to completion, and the
whole sign-off run has not been made.
