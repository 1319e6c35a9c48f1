==========================
016 Partition sign-off run
==========================

The whole sign-off run on the routed partition of run 015 (``signoff run
signoff/chain_group.toml``) passed 26 checks and failed two.

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.8954 % (at most 0.75), 13.3 mV at u_decorrelation_control.u_matrix.u_macro (77.998, 106.8)
           fail drop/VSS: 1.9157 % (at most 0.75), 13.4 mV at u_decorrelation_control.u_matrix.u_macro (77.998, 106.8)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for chain_group: run once with --record, and commit it
   figures: bench_pass_cycles=20480 bench_lanes=2 synth_cells=41433 die_area_um2=17530 core_area_um2=16961
            cell_area_um2=8766.6 wire_length_um=4.5118e+05 power_mw=55.07 period_ns=0.7407
            setup_slack_ns=0.0251 hold_slack_ns=0.00138
   SIGNOFF FAIL chain_group (not signed off): 26 passed; failed: ir, record

Setup (+25.1 ps) and hold (+1.4 ps) pass in func and shift at SS, TT and FF, as do
structure, equivalence with the synthesized netlist and with the RTL, crossings,
gate-level simulation from random starts, mutants, DRC, LVS, clocks and electrical
rules. The workload's power is 55.1 mW, an estimate, since the SRAMs' power is only
the specification's figure.

The static drop misses the partition's 0.75% share by 1.15 points. The worst point
is on the register file at the north edge. The partition is fed over its 23 M6 strap
pins, and the register file, whose supply is on M4, reaches them only through the
M5 straps that cross it, so its current has few vias to the M6 straps. Straps over
the macros on M5 at a closer pitch, or M6 pins over them, are the next step; neither
was tried in this run. The ``record`` row is written by a run with ``--record``.

Not judged here: flat timing across the hierarchy, which ``make check-implementation``
measures with the top (runs/017).
