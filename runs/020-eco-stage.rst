========================
020 ECO stage on routing
========================

Both levels now end in an ECO stage, ``make eco-LEVEL``, which follows the final stage and
works on its routed database (``flow/common/eco.tcl``). It times both modes at SS, TT and
FF, with the extracted parasitics read into every scene, as the final report does. When no
endpoint fails, the final stage's files are copied unchanged as ``6_eco.*``, which takes
about 30 s on the partition.

When something fails, the stage repairs hold at the failing endpoints, then setup. Only
the new and resized cells are legalized, because every other cell is locked while the
legalizer runs. The wires of the nets whose pins changed or moved are removed, together
with those of the signal nets on the cells beside each changed cell, so that the router
cannot be stopped by a pin left without access. The nets are then routed again
incrementally, extracted and timed. A round that leaves an endpoint failing is followed by
another, up to three, unless the repair of that kind already gave up. At the end the rows
are filled, the supplies connected, and the database, DEF, netlist, SDC, SPEF and GDS
written with the final report's ``final_wns.txt`` and ``final_paths.txt``. The stage's own
summary is ``6_eco.txt`` in the level's report folder.

The hand-off files in ``build/LEVEL/final``, the partition's views, the cell report of
the implementation checks and ``check-routed-LEVEL`` (with the router report
``6_eco_drc.rpt``) all read the ECO result.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``ECO_HOLD_MARGIN``
     - 3 ps
     - hold buffers count against the 7% budget, so only failing endpoints are padded,
       and only this far
   * - ``ECO_SETUP_MARGIN``
     - 0 ps
     - setup is repaired only where it fails
   * - ``ECO_ROUNDS``
     - 3
     - new wires can come out longer than the repair estimated

The hold repair pads only the endpoints that miss the margin (its hook is in ``tools/``).
By default the router's repair also pads endpoints that already meet it. On the partition
trial below that took 600 buffers at a margin of 0 ps and 915 at 3 ps, where 66 were
enough.

Partition trial
---------------

The routed partition meets timing (hold +0.1 ps in shift at TT), so its stage passes it
through. To see a real repair, a scratch copy of its routed database was given hold
misses. The 351 flops, port buffers and hold buffers on the 115 paths with less than
15 ps of hold slack were swapped from RVT to SLVT, which keeps every pin and wire. The
stage ran on that copy with the same script and settings:

::

   eco: before, setup 19.3 ps at 0 failing endpoints, hold -18.9 ps at 57
   eco: after, setup 19.9 ps at 0 failing endpoints, hold 2.7 ps at 0
   eco: 66 cells added (4.99 um2), 457 nets routed again, 0 routing violations

.. list-table::
   :header-rows: 1

   * - Scene
     - Hold before
     - Hold after
   * - func SS / TT / FF
     - -4.1 / -5.2 / -6.3 ps
     - +22.7 / +13.5 / +6.7 ps
   * - shift SS / TT / FF
     - -11.8 / -17.1 / -18.9 ps
     - +6.8 / +3.7 / +2.7 ps
   * - setup, worst scene
     - +19.3 ps
     - +19.9 ps

One round was enough. It added 66 hold buffers (4.99 um2, under 1% of the partition's
625 um2 hold budget) and resized 24 cells, and it took 80 s at 3 threads. A new session
on the result found the placement legal, every net routed and no routing violation. The
routed netlist of the trial, with its Vt swaps and new buffers, is equivalent to the
synthesized netlist (5 s).

Top
---

The top misses hold by 110.4 ps at 2,409 endpoints after routing. These are the
crossings in shift and the port paths of runs 017 and 018. The stage added 121 hold
buffers (10.51 um2) and then stopped, because the repair found no free sites in the port
register regions next to those endpoints. The buffers took setup slack on two crossing
paths bounded by ``set_max_delay`` (``u_registers.data[8]`` at -0.9 ps after extraction),
which the second round mended by resizing two cells. The stage took about 2 minutes at 3
threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, worst scene
     - +7.6 ps
     - +0.5 ps
   * - hold, worst scene
     - -110.4 ps, 2,409 endpoints
     - -88.0 ps, 2,402 endpoints
   * - hold TNS
     - -27,133.3 ps
     - -26,364.2 ps
   * - cells added
     -
     - 121 (10.51 um2)
   * - nets routed again, routing violations
     -
     - 472, 0

The worst miss is now ``pt_in`` into ``u_pass_through.bus_r1[1475]`` in func at SS. These
misses come from the clock structure, which the closure plan replaces, and an ECO cannot
close them. They stay listed as pending under ``routed_hold_skimmer_cal``. The hold-buffer
check, which now reads the ECO database, gives 20.98% of the top's standard-cell area
(1,932.2 of 9,209.3 um2, 19,276 buffers) against 20.89% before.

Equivalence of the routed netlists
----------------------------------

``make equivalence-routed-LEVEL`` proves the hand-off netlist ``build/LEVEL/final/LEVEL.v``
against the synthesized netlist, after the check of the synthesized netlist against the
RTL, so the two proofs carry the RTL to the last netlist. Registers pair by name.
``scan_en`` is held at 0 and ``scan_out`` is taken off both sides. Tap, fill and decap
cells are dropped, and clock, hold and port buffers count as logic. At the top the
partitions are boxes, declared from their RTL header. ``make equivalence-routed-fault-LEVEL``
swaps one ``AND2x2`` for an ``OR2x2`` in a copy and passes only when a difference is found.

.. list-table::
   :header-rows: 1

   * - Check (3 threads)
     - Partition
     - Top
   * - RTL against synthesized netlist
     - equivalent, 20 to 29 s
     - equivalent, 4 to 8 s
   * - synthesized against routed netlist
     - equivalent, 5 to 6 s
     - equivalent, 2 to 3 s (with the 121 ECO buffers)
   * - routed netlist with one gate swapped
     - difference found, 5 to 6 s
     - difference found, 2 to 3 s

Both routed checks run in the layout group of ``scripts/check_all.sh``, after each level's
flow step.

What was run and what was not
-----------------------------

The whole chain of both levels ran once at 3 threads from the floorplan, the partition to
its views in about 9 minutes and the top in about 12, each ending in its ECO stage. The
partition passed through, and the top was repaired as above. Later calls remade only the
ECO stages after a change of their script, and a call with nothing changed did nothing.
The repair path of the partition ran on the scratch copy only.

The sign-off command was not run on the ECO result. The router never stopped on a pin
without access here, so the rerouting of the neighbours' nets is untested against that
fault.
