==============================
023 Sign-off runs after closure
==============================

Both levels were built by the flow of commit ``271adcb`` (clock structure by script, macro
straps, ECO stage) and the sign-off command ran in full at each, with ``--record``.

.. code-block:: text

   SIGNOFF PASS chain_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL skimmer_cal (not signed off): 27 passed; failed: electrical; open: ir

The partition passes every check: setup +9.6 ps, hold +2.5 ps, power 54.8 mW (estimate),
IR drop within its 0.75% share. The top passes slack, clocks, crossings, drc (4,126 s),
lvs, routing, levels, power, mutants, gatesim and the rest. Two checks fail:

- electrical: ``scan_en`` slew up to 2.825 ns at the error tree's scan enables, 4,893 pins
  over 0.32 ns at SS. The tree built after global placement loses leaves to the later
  repairs; not yet mended.
- ir: 3.17% on VDD and 2.74% on VSS against 2.25%, at the partitions, now that their
  current is counted (eight partitions, 439 mW, estimate).

Own checks at the same commit (``make check-implementation``): insertion 560.8 / 536.9 ps
at SS (limit 650), block skew 44.0 / 115.3 ps, partition pin pair 1.9 ps in shift,
crossings in shift within 19 ps, flat setup and hold met in both modes at SS, TT and FF,
hold cells 2.82% in the partition and 5.69% at the top (limit 7%).

A clean-clone CI run of commit ``a42d8a9`` passed 31 of 32 steps; the floorplan check
still expected ``smp_clk`` on the west edge, which commit ``3e99ce7`` mends. Not run since.
