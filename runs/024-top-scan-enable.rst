============================
024 The top's scan_en tree
============================

Run 023's whole sign-off of the top failed ``electrical`` on ``scan_en``: 4,893 scan-enable
pins over the 0.32 ns slew limit at SS, up to 2.825 ns at ``u_error_tree.err_data[177]``'s SE
pin. The partition's ``scan_en`` passes its own sign-off and was not changed.

Cause
=====

``flow/skimmer_cal/scan_enable_tree.tcl`` builds the tree after global placement: it takes
the placer's buffers off the net, sorts the 8,072 loads into branches (each row of
partitions, each port register bank, the spine), and builds each branch as a tree whose
leaves drive at most 24 pins. The repairs after the clock tree (``repair_after_tree.tcl``)
and the ECO stage time shift with ``scan_en`` free, so that scan paths and the scan_clk
capture of the D pins are timed; setup repair then saw the tree's nets as timing paths
and took tree buffers out, which left thousands of scan enables hanging on one net.

Fix, in two steps
=================

Both steps rebuilt the top from the placement stage on (``make final-skimmer_cal``, 8
threads) on the partition of this session's rebuild (unchanged, ``SIGNOFF PASS``), and
were judged with ``signoff run signoff/skimmer_cal.toml --only slack,electrical``.

1. Commit ``e4ea07f``: once built, the tree's buffers and nets are marked untouchable, so no
   later repair can move, size, remove or split them.
2. Commit ``94976dc``: each partition's ``scan_en`` pin gets a leaf of its own beside it
   (one leaf had driven a row of four partitions over 450 um of wire), and any pin or
   subtree more than 80 um from the buffer that drives it is reached through repeaters
   spaced evenly on the way (the root at the die's centre drove the port banks 300 um
   away).

.. list-table::
   :header-rows: 1

   * - Figure (SS, both modes)
     - run 023
     - step 1
     - step 2
   * - scan-enable pins over 0.32 ns
     - 4,893
     - 12 (eight partition pins, two leaves, two branch inputs)
     - 0
   * - worst slew
     - 2.825 ns, ``u_error_tree.err_data[177]`` SE
     - 0.781 ns, ``u_group0/scan_en``
     - 0.215 ns, ``u_sequencer.cmd_data[37]`` SE
   * - tree as built (buffers, depth from the root, largest fanout)
     - 1,026, 6, 16 (then broken up by the repairs)
     - 1,026, 6, 16
     - 1,062, 10, 16
   * - ``electrical``
     - fail
     - fail (12 pins)
     - pass (13 of 13 items); only the stale pending row is reported

Timing at step 2 (same run): setup +26.7 ps, hold +2.7 ps at the worst corner and mode;
``slack`` passes its 36 items. The flow's own final report, which also times the scan_clk
capture of D pins in shift with ``scan_en`` free, was met after the ECO stage (hold -8.9 ps
at 22 endpoints before it, +2.2 ps after, 38 cells). At step 1 the ECO stage left five
such capture paths at -7.5 ps, where the setup of the same D pins in func had 3 ps; step 2
changed the placement and none was left.

The ``skimmer_cal:electrical:slew/*`` row is gone from ``signoff/pending``.
