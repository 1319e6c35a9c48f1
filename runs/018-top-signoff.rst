====================
018 Top sign-off run
====================

The whole sign-off run on the routed top of run 017 (``signoff run
signoff/skimmer_cal.toml``), with the partition's views and GDS of run 015. Two
earlier attempts were stopped by the machine running out of memory while the
partition's run and the flow ran beside them; this one ran with the flow idle.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 105 pins over; worst u_pass_through.bus_r1[434]$_DFF_P_/SE 0.3512 ns (at most 0.32)
   OPEN  slack        30 of 36 items passed
           fail hold/func/SS: -0.095708 ns, pt_in[1475] to u_pass_through.bus_r1[1475]$_DFF_P_/D; 155 of 19074 endpoints miss
           fail hold/shift/SS: -0.099979 ns, u_feedback_capture.u_fifo.g_entry[7].entry_data[6]$_DFF_P_/QN
                to u_feedback_capture.fifo_word[6]$_SDFFE_PP0P_/D; 168 of 19290 endpoints miss
   FAIL  power        5 of 6 items passed
           fail period/pclk: the workload test=workload,seed=1,load_pclk_ns=1 runs pclk at 1 ns,
                and the mode func signs it off at 10 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed
           error run: the workload's power is not known

Setup passes in both modes at every corner, as do equivalence with the synthesized
netlist and with the RTL, crossings (with the entries that this run's first attempt
drafted, each with its reason), coverage, mutants, gate-level simulation, the grid,
the macros and LVS. Hold misses in func on the pass-through bus inputs, whose first
registers the tree clocks later than the mean arrival that the port budget counts
from, and in shift on the crossings between the top's four trees (runs/017). The
slew misses are on the ``scan_en`` net into the pass-through registers, which the
flow repairs as a signal net rather than building as a tree.

The power check refused the bench's workload, which loads the APB registers at a
1 ns ``pclk`` to shorten the simulation; the configuration now names a workload at
the specification's 10 ns (``power.workload``), which was not run in this session, so
the top's power and IR drop are not measured. Every miss stands in ``signoff/pending``.
