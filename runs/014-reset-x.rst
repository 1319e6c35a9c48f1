===========================
014 Four-state reset check
===========================

The testbench ``tb/reset_xcheck_tb.sv`` starts the whole top from X, the eight partitions
and the SRAM models included. Every reset port is unknown until a random time in the first
20 ns, then held low for the minimum length of the specification (64 core, 16 ``smp_clk``,
16 ``fb_clk`` and 4 ``pclk`` cycles) plus less than a fifth of a cycle. All four clocks run at
their rates from random phases, with ``test_mode`` and ``scan_en`` at 0. The seed sets the
phases and the assertion times, so the release order changes from run to run. Once
``presetn`` rises, the bench reads every register, writes each writable one and reads
them all again (70 accesses), then runs for another 400 core cycles.

The outputs are checked 1 ps ahead of every rising and falling edge of every clock, about
22,300 checks a run.

.. list-table::
   :header-rows: 1

   * - Signal
     - Must be known
   * - ``pready``, ``pslverr``, ``irq``
     - from ``presetn`` falling (all 0 while it is low)
   * - ``prdata``
     - while ``psel`` and ``pready`` are high
   * - ``coef_valid``
     - from ``core_rst_n`` rising
   * - ``coef_data``
     - while ``coef_valid`` is high
   * - ``pt_out``
     - from the second ``smp_clk`` rising edge after ``pt_in`` is known
   * - ``scan_out``, the partitions' ``scan_out``
     - always
   * - partition pins ``core_rst``, ``cmd_valid``, ``err_valid``, ``readback_req``,
       ``psum_valid``, ``readback_valid``, ``status_*``
     - from ``core_rst_n`` rising, and the operands of each valid pin while it is high
   * - partition pins ``smp_rst``, ``tap_capture``
     - from ``smp_rst_n`` rising

The data inputs are unknown where the interface allows it: ``pt_in`` until ``smp_rst_n``
rises, ``fb_data`` and ``fb_valid`` throughout (no capture opens a window), ``paddr``,
``pwrite``, ``penable`` and ``pwdata`` while ``psel`` is low, ``pwdata`` in reads, and
``scan_in``. ``coef_ready`` is random.

Results
=======

``make sim-reset-x`` and ``make sim-reset-x-netlist`` run seeds 1 to 4. The netlist is
``build/skimmer_cal/synth/skimmer_cal.v`` (19,922 cells) with the partitions in RTL, on the
PDK's RVT TT cell models and renamed copies for its 340 LVT and 187 SLVT cells. Each run takes
one to two seconds, so the netlist run stays in the check.

.. list-table::
   :header-rows: 1

   * - Seed
     - Release order
     - RTL
     - Netlist
     - Checks in the ``presetn`` window with ``pready`` or ``pslverr`` unknown
   * - 1
     - ``presetn``, ``fb_rst_n``, ``smp_rst_n``, ``core_rst_n``
     - pass
     - pass
     - 28 of 28
   * - 2
     - ``smp_rst_n``, ``fb_rst_n``, ``presetn``, ``core_rst_n``
     - pass
     - pass
     - 34 of 34
   * - 3
     - ``smp_rst_n``, ``fb_rst_n``, ``core_rst_n``, ``presetn``
     - pass
     - pass
     - 15 of 15
   * - 4
     - ``fb_rst_n``, ``smp_rst_n``, ``presetn``, ``core_rst_n``
     - pass
     - pass
     - 0 of 48 (``presetn`` spanned five edges)

These data outputs may be unknown:

* ``pt_out`` until the first known ``pt_in`` has passed both register stages, because the
  pass-through is never reset.
* ``psum_data`` and ``readback_data`` of every partition, throughout, because their registers
  have no reset and no pass or snapshot read ran. Their valid pins stayed low and known.
* ``prdata`` outside ``pready``. ``coef_data`` could be unknown while ``coef_valid`` is low,
  but was known in every run.

``presetn`` window
==================

With ``presetn`` at exactly four rising edges, ``pready`` and ``pslverr`` are unknown from
``presetn`` rising to the next ``pclk`` rising edge. The bridge registers take their reset
from the synchronizer and the two distribution stages, four ``pclk`` edges in all, so they
clear at the fifth edge, which is the first one after ``presetn`` rises. The outputs, however,
are gated by the ``presetn`` port itself and open at once. In the RTL only ``pslverr`` shows
it, because ``if (apb_rst)`` with an unknown reset takes the ``else`` branch, which clears
``ready_q``. The netlist shows both. The first runs, which still failed on it, reported at
47.951 ns, 21 ps after ``presetn`` rose (seed 1, RTL first, then the netlist)::

    APB control unknown at core_clk rising edge: pready 0 pslverr x irq 0
    APB control unknown at core_clk rising edge: pready x pslverr x irq 0

No transfer sees it, because APB samples ``pready`` only in the access phase, and the first
access phase begins at that edge at the earliest. The bench therefore counts these checks and
fails on everything else. Seed 4 shows that a ``presetn`` of five edges closes the window. The
specification says that every control register clears in the first cycle of its reset, which
holds from the internal reset on but not from the port. Whether the minimum ``presetn`` becomes
5 ``pclk`` cycles, or the RTL changes, is open.

Negative runs
=============

``make sim-reset-x-fault`` removes the reset of ``status_fault`` from a copy of
``chain_group.sv`` and passes only when the bench fails::

    485d484
    <       status_fault <= 1'b0;
    u_group0 core pins unknown at core_clk rising edge: {core_rst ... status_fault} = 10000000000x
    RESET X FAIL: 176066 failed checks

A copy of ``cal_registers.sv`` without the reset of ``irq_status``, run by hand once, failed
with ``prdata unknown with pready`` at the ``IRQ_STATUS`` read (13,630 failed checks).

Coverage
========

The sign-off command's coverage check passes at both levels, and ``make check`` now runs it
with the function checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``skimmer_cal``
     - 98.9% (1,196 of 1,209)
     - 96.5% (441 of 457)
   * - ``chain_group``
     - 100% (399 of 399)
     - 99.2% (127 of 128)

The branch that the partition misses is the scan side of the clock multiplexer, which
``test_mode = 0`` never selects. No bench run was added.

Not checked
===========

Scan mode, a capture or a pass after the reset (the datapath registers without reset), resets
in the middle of traffic (the ``resets`` and ``min_resets`` runs of the regression cover those
on values, not on X), the placed netlist, and timing, since the netlist runs with zero delays.
