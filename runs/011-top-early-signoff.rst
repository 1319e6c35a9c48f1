=============================
011 Early sign-off of the top
=============================

The early sign-off of the top first ran in a scratch copy of the project, with the
partition's single timing view standing in for its SS, TT and FF views. The
``constrained`` check failed::

    fail crossings/func: core_clk to smp_clk: no bound on the paths to u_group0/scan_in[0], ... and 38 more

The partition's view times ``scan_in`` into its ``smp_clk`` chains, and the full false
path from ``scan_in`` had removed the crossing bound. The ``func`` constraints now cut
the scan paths on ``core_clk`` only, and the paths into and out of ``smp_clk`` chains
keep the ``core_clk`` to ``smp_clk`` crossing bound. The ``sdc`` check still failed
on the derates of both modes ("typical view only"), because the three corner views
were one file.

.. list-table::
   :header-rows: 1

   * - Run
     - ``constrained``
     - ``exceptions``
     - ``sdc``
     - Result
   * - scratch copy, before the fix
     - fail, 39 ``scan_in`` pins without a crossing bound
     - not recorded
     - fail, derates
     - fail
   * - scratch copy, after the fix
     - 19 of 19
     - 3 of 3
     - fail, derates ("typical view only")
     - fail
   * - repository, final placement of run 010
     - pass
     - pass
     - pass
     - SIGNOFF PARTIAL

In the repository the early sign-off ran on the placed DEF of run 010 and gave
SIGNOFF PARTIAL, with ``lock``, ``placement``, ``exceptions``, ``constrained`` and
``sdc`` passing. The partition's paths were not judged, because no per-corner timing
view of the partition exists yet. The floorplan check passed 6 of its tests and
failed ``scan_chains``, because the top's own chains are not stitched. That miss is
listed as pending.
