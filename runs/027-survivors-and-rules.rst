=====================================
027 Mutation survivors and open rules
=====================================

Release 1.0 left twelve mutants that no bench run killed (three at ``chain_group``, nine at
``skimmer_cal``, runs/026) and thirteen interface rules without a test
(``doc/interface.rst``, *Rules that no test covers*). This run record covers the tests
written for both, the three design bugs that the new tests show, and the sign-off command's
``bench``, ``mutants`` and ``coverage`` checks rerun at both levels. The RTL, constraints,
flow and layouts are those of release 1.0; no layout was rebuilt for this record.

Each survivor was first run against every run of the bench regression, with the mutant
switched on in the sign-off command's own mutated netlist (``mutants/mutated.v`` and its
``+signoff_mutant=N``), so that a test was written only where none of the existing runs saw
the change.

Benches and run lists
=====================

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Used by
   * - ``skimmer_cal_tb`` (top)
     - ``workload``, ``registers``, ``phase`` (fb phase 0)
     - sign-off ``bench``, ``gatesim``, ``coverage`` and ``mutants`` at both levels; the
       partition is tested inside it as ``dut.u_group0`` to ``u_group7``
   * - ``chain_group_tb`` (partition, new)
     - ``guards``, ``abort``, ``abort_end``, ``abort_errors``, ``fault``
     - the partition's sign-off as an extra bench (``coverage`` and ``mutants``)
   * - all three
     - ``tests/cases/bench_runs.txt`` (18 runs of the top's bench),
       ``tests/cases/partition_bench_runs.txt`` (6 runs),
       ``tests/cases/fault_bench_runs.txt`` (1 run under ``skimmer_cal_fault_tb``)
     - ``make sim-regression``, in the four-state simulator; three runs are listed as open
       in ``signoff/pending``

The sign-off bench keeps its three runs. The run ``phase`` gained a matrix entry written last
with a value unlike entry 0, a ``core_rst_n`` pulse alone before its checked pass, and a
capture cut by ``fb_rst_n`` followed by a START, which lengthen it from 55 to 58 us of
simulated time. The partition's extra bench takes about 20 s in the cycle-based simulator,
most of it in ``abort_end`` (13 passes).

New runs
========

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Simulated
     - Four-state simulator
   * - top ``core_reset_capture``
     - ``core_rst_n`` three times while the samples of a capture flow: no interrupt, no count,
       idle, and the next capture accepted and aligned
     - 13 us
     - pass
   * - top ``busy_writes``
     - START during a capture and a pass is ignored; CONFIG, FB_OFFSET and STAMP_THRESH
       written during a capture or a pass apply from the next point that reads them;
       PHASE = 1 in a capture; 16 MATRIX_Q writes cut by ``core_rst_n`` at each cycle, each
       taken or not, with nothing else allowed
     - 40 us
     - pass
   * - top ``held_banks``
     - the address registers do not increment; a tap written while idle is seen in a
       snapshot only after the next publish; ABORT in the publish after a pass lets it
       complete; a SNAP_I read meeting the streamer waits, and the stream's timing is
       unchanged
     - 51 us
     - pass
   * - top ``event_races``
     - CLEAR_STAMPS, CLEAR_COUNTS and a W1C of IRQ_STATUS swept across the cycle of their
       event, with only the allowed outcomes; ``fb_valid`` low outside every window
     - 23 us
     - pass
   * - every top run
     - the APB master also checks the lower bound of 2 wait states, except for accesses that
       meet a core in reset
     - 
     - pass, in all 16 runs that pass
   * - partition ``guards``
     - WRITE_H, WRITE_D, op 7, ARM and PASS ignored during a pass; PASS ignored while armed;
       PASS with 0 passes; PUBLISH ignored while a publish runs; ARM while armed restarts at
       address 0; words dropped while not armed
     - 82 us
     - pass
   * - partition ``abort``
     - a capture and a pass under ``cmd_op`` = ABORT with ``cmd_valid`` low complete; ABORT
       of a capture and of a pass; the publish running at ABORT completes; the error queue is
       emptied
     - 41 us
     - pass
   * - partition ``abort_end``
     - ABORT in each of the last 12 cycles of a pass, then PASS at once: the new pass runs in
       full with ``status_busy`` high throughout, and its snapshot is right
     - 429 us
     - pass
   * - partition ``abort_errors``
     - an error word in each of the first 9 cycles after an ABORT is ignored
     - 40 us
     - pass
   * - partition ``fault``
     - ``status_fault`` from an empty error queue at a G slot, a queue overflow and a
       publish not finished before the next update, each sticky until ``core_rst``; the
       design's own error-loop assertions are switched off around each forced fault
     - 9 us
     - pass
   * - top ``fault`` under ``skimmer_cal_fault_tb``
     - one partition's ``err_valid`` forced low for a pass: STATUS.FAULT and that
       partition's ``status_fault`` set, sticky through a capture, ``smp_rst_n`` and
       ``presetn``, and clear after ``core_rst_n``
     - not measured
     - pass

Each comparison of the partition bench is differential: the same sequence runs twice from
the same state, with and without the command under test, and the snapshots must be equal
bit for bit (or must differ, which shows that the comparison can see a change). The top's
``fault`` run forces a port inside the design, so it stays out of the sign-off bench.

Mutation survivors
==================

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Release 1.0 (runs/026)
     - Now
   * - ``chain_group``
     - all / control
     - 29 of 30 / 18 of 20 caught; survivors 16, 98, 103
     - 30 of 30 / 20 of 20 caught; no survivor
   * - ``skimmer_cal``
     - all / control
     - 26 of 30 / 15 of 20 caught; survivors 10, 12, 24, 30, 91, 95, 97, 99, 105
     - 26 of 30 / 15 of 20 caught; the same nine survivors, each argued below

The draws are the same as in release 1.0, since the RTL has not changed.

Survivors at the partition
==========================

Each of the three now fails a run of the sign-off benches.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Killed by
   * - 16, ``decorrelation_control.sv:26``
     - The matrix write enable resets to 1, so the register file is written during a core
       reset, at the address and with the data last given to its write port.
     - Top bench, run ``phase``: a matrix entry is written last with a value unlike entry
       0, then ``core_rst_n`` is pulsed alone, and the run's checked pass uses the matrix.
       The reset writes the entry's value into entry 0, and the stream differs. The loaded
       matrix is the identity, so no run had written a last entry unlike entry 0.
   * - 98, ``error_queue.sv:30``
     - The drain after an ABORT lasts 8 cycles instead of 10.
     - Partition bench, run ``abort_errors``: an error word in each of the first 9 cycles
       after an ABORT, while no pass runs, must be ignored (the interface specification's
       port table). The mutant queues the word sent 5 cycles after the ABORT, and the
       partial sums of the next pass's second block differ.
   * - 103, ``pass_sequencer.sv:210``
     - The pass level falls on the last operation's flag alone, without its valid.
     - Partition bench, run ``abort_end``: ABORT in each of the last 12 cycles of a pass
       and a new PASS in the next cycle. The cut pass's last operation reaches the end of
       the pipeline during the new pass, which then drops ``status_busy`` 130 cycles after
       its start.

Survivors at the top
====================

None of the nine is seen at the top's ports in any legal use, and one of them (12) changes a
port only where the APB protocol gives it no meaning. Each was established by reading the
mutated signal's fan-out and the logic that drives its inputs, as given. The sign-off
command's own proof did not decide any of them within its time at the top's size.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no port of the top sees it
   * - 10, ``chain_group.sv:180`` in ``u_group5``
     - The capture controller takes ABORT from the opcode alone, without ``cmd_valid``.
     - The top's command register drives ``CMD_ABORT`` only together with a command valid to
       all eight partitions. In every other cycle it drives ``CMD_NOP``, and the one-hot APB
       commands carry WRITE_H or WRITE_D. Opcode and valid pass the partition's input
       registers in the same cycle, and where the partition's reset clears the valid alone,
       the capture controller's reset takes priority over its abort. The partition bench's
       run ``abort`` tests the partition's own rule (a capture and a pass under
       ``cmd_op`` = ABORT with ``cmd_valid`` low complete).
   * - 12, ``cal_apb_bridge.sv:60``
     - The registered ``pslverr`` resets to 1.
     - It holds 1 from ``presetn`` until the first access completes, while ``pready`` is
       low, and every completion writes it. ``pslverr`` is meaningful only in the cycle in
       which ``pready`` is high (interface specification, *APB*), and there the two agree.
       This mutant is not equivalent at the pin, and no test of the specification can see
       it. It stays a survivor.
   * - 24, ``cal_feedback_capture.sv:72``
     - The previous capture level is held at 0, so a window could open on a level that is
       already high when a reset ends.
     - After ``fb_rst_n`` the level's synchronizer also restarts from 0, so in the first
       cycle after the reset both versions see no edge, and afterwards both hold the
       synchronizer's last output. A core reset alone sets the previous level to 1 but
       leaves the synchronizer running. The same reset ends the capture in ``smp_clk``, and
       the level reaches ``fb_clk`` low about 8 cycles later, well before a reset of at
       least 64 core cycles (23 fb cycles) ends, so at its end both versions see a low
       level. So the released design, too,
       opens a late window when ``fb_rst_n`` ends while the level is high, which the
       specification allows (*Capture and feedback window*). The phase run now cuts a
       capture this way: the capture is discarded, and a START issued at once runs a normal,
       aligned capture after the late window (244 fb cycles after the START, against 19).
   * - 30, ``decorrelation_control.sv:26`` in ``u_group3``
     - The matrix read enable resets to 1, so the register file is read during a core reset.
     - Only the register file's output register changes. Its one reader is the operand
       select of a decorrelation operation, and every such operation issues its own read
       two cycles ahead of its use, which overwrites that register.
   * - 91, ``chain_group.sv:177`` in ``u_group2``
     - ARM is taken while a pass runs.
     - The top issues ARM only from its start-wait state, which it enters only when idle.
       It leaves the passes on the partitions' last ``status_pass_done``, which comes after
       the partitions' pass level has fallen, or by sending ABORT, which clears the pass
       level in the cycle it is taken and precedes any later ARM in the same command
       register. The partition bench's run ``guards`` tests ARM during a pass.
   * - 95, ``pass_sequencer.sv:150`` in ``u_group1``
     - The read enable of the capture buffer's high SRAM (chains 4 to 7) is inverted.
     - With two lanes, the filter visits each tap in the order lane groups 0, 1, 2, 3, all
       at one address. The mutant reads the high SRAM for groups 0 and 1 and not for 2 and
       3, whose data then is the output register's word from group 1's read, at the same
       address. Reads while idle or decorrelating change that register only, and a capture
       write, which never meets a pass, wins the port.
   * - 97, ``sync_2ff.sv:18``, and 99, ``sync_2ff.sv:17``, in ``u_group4`` and ``u_group7``
     - The sample FIFO's write side no longer sees the core reset.
     - After a core reset the read side starts from pointer 0 and pops the words that the
       write side's pointer still shows. The partition is not armed after a core reset, so
       it drops them, and ARM follows only a later START. The new run
       ``core_reset_capture`` resets the core while samples flow, three times, and the
       next capture is accepted and aligned with and without these mutants. The FIFO's
       overflow assertion could fire here, but assertions are not part of the mutants.
   * - 105, ``cal_apb_bridge.sv:84``
     - The request data register loads ``pwdata`` in every idle cycle, not only at the
       start of an access.
     - The core side takes the request data only in the cycle in which its synchronized
       request toggle changes. From the toggle until the acknowledgement returns, the bridge
       waits and holds the data, and where it gives up on a core in reset, its toggle and
       acknowledgement differ and the mutant's load is blocked too. Once they agree, the
       core side has already taken or dropped the request.

Design bugs shown by the new tests
==================================

Three tests fail on the released RTL. Each stays in the simulator regression as written and
is listed as open in ``signoff/pending``, so that the regression passes while it fails as
listed and fails once it passes. None is in a sign-off run list. The RTL is not changed here.
The fixes belong to a functional ECO of a later release.

START in the publish after the last pass
   Run ``busy_writes`` with ``+start_in_last_publish`` (seed 13). The sequencer goes idle
   when the last pass ends, while the publish after it still runs and ``STATUS.BUSY`` is 1.
   A START written then is taken and starts a capture, and ``STATUS.PHASE`` reads 0 where
   the register map gives 2 until the last publish has ended. ::

      BENCH ERROR 37291.100 ns: START written in the publish after the last pass started a capture, IRQ_STATUS 0000002d
      BENCH ERROR 37591.100 ns: STATUS 00000401 in the publish after the last pass, expected phase 2

Second hold while a hold is active
   Run ``held_banks`` with ``+hold_twice`` (seed 14). ``SNAP_CTRL.HOLD = 1`` written while
   bank 0 is held moves the hold to the newest complete bank, where the interface
   specification says it has no effect. ::

      BENCH ERROR 50616.100 ns: SNAP_CTRL 00000003 after HOLD = 1 with bank 0 held, expected no change

Error words while the partition is idle
   Partition run ``idle_errors`` (seed 5). The partition takes ``err_valid`` words into its
   error queue while no pass runs, except in the 9 cycles after an ABORT, and the next pass
   uses them at its first G slots. The top sends errors only during a pass, so the top's
   behaviour is not affected. ::

      BENCH ERROR 31368.850 ns: pass after errors sent while idle: 64 of 64 words differ

Other findings
==============

- A window opens late when ``fb_rst_n`` ends while the capture level is high: the reset
  also restarts the level's synchronizer from 0, and its first high output then reads as a
  rising edge. The specification allows a late window after a reset, and the capture is
  discarded as it states. A START issued right after the discard waits for the late window:
  the next window opened 244 fb cycles after the START, against 19 for ordinary captures
  (run ``phase``).
- The APB bridge launches an access at the end of its first access cycle, not at the end of
  the setup phase as the interface specification said. The wait-state bounds hold, and the
  specification was corrected.
- The check that the streamer goes before a SNAP_I read compares the stream's word times
  with those of a stream without the read, which assumes that the stream's timing depends
  only on ``coef_ready``.
- The sign-off command refuses a ``tb/pending`` beside ``signoff/pending`` ("there are two
  lists of open items"), so the three failing runs are listed in ``signoff/pending``, under
  keys of the form ``sim.BENCH.PLUSARGS`` that only the project's regression reads.
- Each new check was seen to fail: the checks of ``busy_writes``, ``held_banks`` and
  ``event_races`` each failed on a copy of the RTL changed in one of eleven ways (a W1C that
  wins over its event, a lost clear, half of STAMP_RANGE cleared, reads served before the
  streamer, FB_OFFSET read during a pass, ABORT that kills a publish, ``fb_valid`` mattering
  before the window, START that restarts a capture, a wrong PHASE, SNAP_ADDR that
  increments, an access with one wait state); the copies were made in a scratch folder and
  not kept. The partition runs fail on the mutants listed above, and the regression's
  verdict failed both on an unlisted failing run and on a listed run that passes.

Sign-off reruns
===============

Each ran in a folder of its own on commit ``d6256e7`` (tests merged), three runs sharing the
machine. The netlists that ``gatesim`` reads were rebuilt by ``make`` in this session's
build folder from the flow files of release 1.0, which have not changed. ``--record`` wrote the same two bench figures to ``runs/signoff.csv`` again.

.. code-block:: text

   signoff run signoff/chain_group.toml --only bench,mutants,coverage --record
   PASS  coverage     lines 100 % (413 of 413), branches 99.254 % (133 of 134)
   PASS  bench        7 of 7 items passed; the runs took 40 s in all
   PASS  mutants      all 100 % (30 of 30), control 100 % (20 of 20)
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

   signoff run signoff/skimmer_cal.toml --only bench,mutants,coverage --record
   PASS  bench        10 of 10 items passed; the runs took 41 s in all
   PASS  coverage     lines 98.951 % (1226 of 1239), branches 96.603 % (455 of 471)
   PASS  mutants      all 86.667 % (26 of 30), control 75 % (15 of 20)

   signoff run signoff/skimmer_cal.toml --only gatesim
   PASS  gatesim      6 of 6 items passed, 326 s

   signoff run signoff/chain_group.toml --only gatesim
   PASS  gatesim      6 of 6 items passed, 1446 s

   make sim-regression (four-state simulator, 4 runs at a time, about 10 minutes)
   simulation of skimmer_cal_tb: 16 passed, 2 open as listed, 0 failed
   simulation of chain_group_tb: 5 passed, 1 open as listed, 0 failed
   simulation of skimmer_cal_fault_tb: 1 passed, 0 open as listed, 0 failed

The sign-off command counts the partition's own bench (an extra bench) for ``mutants`` and
``coverage`` but not with ``--release``, where the partition's control draw would be 18 of 20
(90%, against 70%), since survivors 98 and 103 fall to that bench. Its note of 40 s is with
the three runs side by side; the top's three runs took 34 s alone in release 1.0 and the
run ``phase`` now simulates 3 us more.

Not run for this record: the whole sign-off run at either level, the own checks of ``make
signoff`` and any layout step, since neither the RTL nor the layouts changed.
