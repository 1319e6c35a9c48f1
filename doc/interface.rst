===================================
Skimmer-CAL interface specification
===================================

``skimmer_cal`` has five interfaces: the pass-through bus, the feedback input, the
coefficient port, APB and scan. Every signal is active high except the four resets,
and every timed port is sampled or launched on the rising edge of its clock. The
function, the number formats, the capture, the offset procedure and the reset lengths
are given in the specification. This document describes release 1.3 (*Changes
from release 1.0*, *Changes in release 1.2* and *Changes in release 1.3*).

Top ports
=========

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see a 4 fF load. The delays
are the external input and output delays against the port's clock in mode ``func``.
In mode ``shift`` every timed port has 5 ns input and output delay against
``scan_clk``. In ``func``, ``scan_in`` and ``scan_out`` reach only scan pins, which
``scan_en = 0`` deselects, so their paths are not timed.

+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| Port                               | Dir | Width  | Clock        | Die edge           | Delay                   |
+====================================+=====+========+==============+====================+=========================+
| ``pt_in``                          | in  | 2048   | ``smp_clk``  | west               | 915 ps in               |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``pt_out``                         | out | 2048   | ``smp_clk``  | east               | 915 ps out              |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``smp_clk``                        | in  | 1      |              | north, centre      | clock                   |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``smp_rst_n``                      | in  | 1      |              | west, at the spine | reset                   |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``fb_clk``, ``fb_rst_n``           | in  | 1 each |              | west, at the spine | clock, reset            |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``fb_data``                        | in  | 32     | ``fb_clk``   | west               | 815 ps in               |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``fb_valid``                       | in  | 1      | ``fb_clk``   | west               | 815 ps in               |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``core_clk``, ``core_rst_n``       | in  | 1 each |              | north, centre      | clock, reset            |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``coef_data``                      | out | 64     | ``core_clk`` | east               | 370 ps out              |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``coef_valid``                     | out | 1      | ``core_clk`` | east               | 370 ps out              |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``coef_ready``                     | in  | 1      | ``core_clk`` | east               | 370 ps in               |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``pclk``, ``presetn``              | in  | 1 each |              | north              | clock, reset            |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``paddr``                          | in  | 12     | ``pclk``     | north              | 5 ns in                 |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``psel``, ``penable``, ``pwrite``  | in  | 1 each | ``pclk``     | north              | 5 ns in                 |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``pwdata``                         | in  | 32     | ``pclk``     | north              | 5 ns in                 |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``prdata``                         | out | 32     | ``pclk``     | north              | 5 ns out                |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``pready``, ``pslverr``, ``irq``   | out | 1 each | ``pclk``     | north              | 5 ns out                |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``scan_clk``                       | in  | 1      |              | north              | clock, ``shift`` only   |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``scan_en``                        | in  | 1      | ``scan_clk`` | north              | 5 ns in, ``shift`` only |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``test_mode``                      | in  | 1      | static       | north              |                         |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``scan_in``                        | in  | 208    | ``scan_clk`` | north              | 5 ns in, ``shift`` only |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+
| ``scan_out``                       | out | 208    | ``scan_clk`` | north              | 5 ns out, ``shift``     |
|                                    |     |        |              |                    | only                    |
+------------------------------------+-----+--------+--------------+--------------------+-------------------------+

The reset ports are asynchronous and may be asserted and released at any time, for
at least the minimum lengths that the specification gives. Each enters a two-flop
synchronizer in its own clock, and the clocks must run while a reset is asserted.
``test_mode`` is 0 in ``func`` and 1 in ``shift``, and it changes only while every
reset is asserted. ``scan_en`` is 0 in ``func``.

Clock ports
===========

Every clock but ``fb_clk`` enters at the centre of the north edge, because the roots of
the trees and the clock muxes sit at the spine centre below it.

+--------------+-----------------------+------------------------------------------------------------+
| Port         | Position              | Reason                                                     |
+==============+=======================+============================================================+
| ``core_clk`` | north edge, centre    | The shortest trunk to the root at the spine centre, about  |
|              |                       | 190 um, inside the 150 ps that the insertion budget allows |
|              |                       | from the port to the root.                                 |
+--------------+-----------------------+------------------------------------------------------------+
| ``smp_clk``  | north edge, centre,   | Moved from the west edge for the insertion budget. Its     |
|              | beside ``core_clk``   | trunk to the root falls from about 307 um to about 190 um, |
|              |                       | and its trunks to every partition get the same shape as    |
|              |                       | those of ``core_clk``.                                     |
+--------------+-----------------------+------------------------------------------------------------+
| ``pclk``     | north edge, centre    | With the APB pins, whose registers sit at the centre.      |
+--------------+-----------------------+------------------------------------------------------------+
| ``scan_clk`` | north edge, centre    | Buffered once at the spine centre into the four clock      |
|              |                       | muxes, so that the four trees share the path up to that    |
|              |                       | buffer in ``shift``.                                       |
+--------------+-----------------------+------------------------------------------------------------+
| ``fb_clk``   | west edge, at the     | With its data. It clocks only the feedback side (input     |
|              | spine                 | registers, window and the write side of the feedback       |
|              |                       | FIFO), whose input registers sit at the west end of the    |
|              |                       | spine beside these pins.                                   |
+--------------+-----------------------+------------------------------------------------------------+

The chip must bring ``smp_clk`` to the north edge, where the routed top of run 022 (*Top
clock structure*) has it on M7 at x = 307.984 um, beside ``core_clk`` at 308.112 um. Its
reset ``smp_rst_n`` stays on the west edge. From the north centre the path from the
port to the partition pins takes 311.7 ps on ``core_clk`` and 307.8 ps on ``smp_clk`` at
SS, against the 350 ps that the first two segments of the insertion budget allow (``make check-implementation`` at commit ``271adcb``). The
views of run 017 (*Top clock tree and routing*) still have ``smp_clk`` on the west edge.

Pass-through bus
================

``pt_out`` at ``smp_clk`` edge ``t + 2`` equals ``pt_in`` sampled at edge ``t``. The
bus has exactly two register stages, and it is never reset or gated, so it keeps
passing data through every reset of the block. The sample of chain ``m``
(``m = 8p + c``) occupies bits ``[32m + 31 : 32m]``, with I in ``[32m + 15 : 32m]``
and Q in ``[32m + 31 : 32m + 16]``. Partition ``p`` taps bits ``[256p + 255 : 256p]``.
In ``shift`` the bus registers are part of the scan chains.

Feedback input
==============

``fb_data`` carries I in bits 15 to 0 and Q in bits 31 to 16. The block samples
``fb_data`` and ``fb_valid`` only during a feedback window, the 512 ``fb_clk`` cycles
that follow the arrival of a capture's start in ``fb_clk``, and ignores them at all
other times. ``fb_valid`` must be high in every cycle of a window, the first included,
or the capture is discarded. ``fb_valid`` low outside a window has no effect.

Coefficient port
================

A word is transferred on a ``core_clk`` edge at which ``coef_valid`` and
``coef_ready`` are both high. Once ``coef_valid`` is high it stays high with
``coef_data`` stable until the word is transferred, unless ``core_rst_n`` is asserted.
``coef_valid`` may be low between the words of a stream, and ``coef_ready`` may stay
low for any time without loss, because the stream holds its snapshot bank until it
ends.

.. table:: Coefficient word

   +--------+--------+--------------------------------------------------------------+
   | Bits   | Field  | Meaning                                                      |
   +========+========+==============================================================+
   | 23:0   | I      | real part of ``h_c[k]``, 24 bits at scale 2^22               |
   +--------+--------+--------------------------------------------------------------+
   | 47:24  | Q      | imaginary part of ``h_c[k]``, 24 bits at scale 2^22          |
   +--------+--------+--------------------------------------------------------------+
   | 50:48  | TAP    | tap index ``k``                                              |
   +--------+--------+--------------------------------------------------------------+
   | 56:51  | CHAIN  | chain index ``8p + c``                                       |
   +--------+--------+--------------------------------------------------------------+
   | 62:57  |        | zero                                                         |
   +--------+--------+--------------------------------------------------------------+
   | 63     | FIRST  | 1 on word 0 of a stream, 0 on every other word               |
   +--------+--------+--------------------------------------------------------------+

A stream carries one complete snapshot set, 512 words from one bank of all eight
partitions. Word ``w = 64p + 8c + k`` carries tap ``k`` of chain ``8p + c``, so the
order is ``p``, ``c``, ``k`` ascending. The top starts a stream whenever a complete
snapshot set is newer than the last one it streamed. Sets that complete while a stream
is running are not queued, and the next stream carries the newest.

After ``core_rst_n``, ``coef_valid`` is low and stays low until the next publish has
completed in all eight partitions, at the end of the first pass after a capture. A
stream cut by the reset is incomplete, and the receiver resynchronizes on the next
word with FIRST set. Every word carries its chain and tap, so a receiver can also
check its position.

APB
===

The APB interface follows the APB protocol with ``pready`` and ``pslverr``, a 12-bit
byte address and 32-bit data. ``paddr[1:0]`` are ignored. Every register lives in
``core_clk``. An access is launched into ``core_clk`` at the end of its first access
cycle by a request toggle through a two-flop synchronizer, and its acknowledgement
returns the same way, with ``pready`` low in the meantime.

* A register access completes with 2 to 4 wait states. The bridge leaves reset at
  the fourth ``pclk`` edge at which ``presetn`` is high, so an access whose setup
  cycle ends at one of the first three of these edges has up to 7 wait states.
* A ``SNAP_I`` read waits in addition in every cycle in which the streamer issues a
  snapshot read, to any partition, because one request path serves the eight
  readback ports. The streamer issues a read only while its 8-word queue has room,
  so a stalled stream adds no wait, and a stream at full rate delays the read by at
  most its remaining words (about 520 core cycles).
* While the ``pclk`` side sees the core in reset, an access completes with
  ``pslverr = 1``, no effect and ``prdata = 0``, without waiting for the core.
* While ``presetn`` is low, ``pready``, ``pslverr``, ``prdata`` and ``irq`` are 0 and
  no access completes.

``prdata`` is valid, and ``pslverr`` meaningful, in the cycle in which ``pready`` is
high. Between accesses both keep the values of the last completed access, and both are 0
from the release of ``presetn`` until the first access completes. ``pslverr = 1`` means that the access had no effect. It is returned in exactly
these cases:

* a write to ``MATRIX_Q`` or ``COEF_Q`` while ``STATUS.BUSY`` is 1,
* a read of ``SNAP_I`` without an active hold (``prdata = 0``),
* any access while the core side is in reset, as seen in ``pclk``.

Other addresses read 0 and ignore writes without error. Writes to read-only registers
and to read-only bits are ignored, and reserved bits read 0.

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, synchronized into ``pclk``. It
follows a change of either register within 3 ``pclk`` cycles, so it can still be high
for up to 3 cycles after the write that clears the last enabled bit.

Register map
============

All offsets are from the block's base. Reset values apply after ``core_rst_n``. A
``presetn`` alone changes no register.

+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| Offset | Register     | Bits  | Field           | Access | Reset       | Meaning                                            |
+========+==============+=======+=================+========+=============+====================================================+
| 0x000  | ID           | 31:0  | ID              | R      | 0x5343_0002 | Block identifier. It differs between releases      |
|        |              |       |                 |        |             | (*Changes from release 1.0*).                      |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x004  | CTRL         | 0     | START           | W      | 0           | 1 starts a capture if ``STATUS.BUSY`` is 0, and is |
|        |              |       |                 |        |             | ignored otherwise.                                 |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 1     | ABORT           | W      | 0           | 1 stops the capture or the passes. Takes           |
|        |              |       |                 |        |             | precedence over START in the same write.           |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 2     | CLEAR_STAMPS    | W      | 0           | 1 sets ``STAMP_RANGE`` to min 0x7FFF, max 0x8000.  |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 3     | CLEAR_COUNTS    | W      | 0           | 1 clears ``COUNTS``.                               |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 31:4  |                 |        | 0           | CTRL reads 0.                                      |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x008  | CONFIG       | 7:0   | PASSES          | RW     | 0           | Passes run on each accepted capture. 0 captures    |
|        |              |       |                 |        |             | only.                                              |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 11:8  | MU_SHIFT        | RW     | 0           | Step size ``mu = 2^-MU_SHIFT``.                    |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x00C  | FB_OFFSET    | 7:0   | D               | RW     | 0           | Feedback offset ``d``.                             |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x010  | STAMP_THRESH | 15:0  | THRESH          | RW     | 0x7FFF      | Signed. A stamp difference above it selects ``d +  |
|        |              |       |                 |        |             | 1``. 0x7FFF never does.                            |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x014  | STATUS       | 0     | BUSY            | R      | 0           | A capture, the passes or the publish after the     |
|        |              |       |                 |        |             | last pass is in progress.                          |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 2:1   | PHASE           | R      | 0           | 0 idle, 1 capture, 2 passes (until the last        |
|        |              |       |                 |        |             | publish has ended).                                |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 3     | BANK0_COMPLETE  | R      | 0           | Snapshot bank 0 holds a complete set.              |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 4     | BANK1_COMPLETE  | R      | 0           | Snapshot bank 1 holds a complete set.              |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 5     | NEWEST_BANK     | R      | 0           | The bank completed last.                           |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 6     | STREAMING       | R      | 0           | A stream is in progress.                           |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 7     | HOLD_ACTIVE     | R      | 0           | An APB hold is active.                             |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 8     | HELD_BANK       | R      | 0           | The bank that the APB hold has. 0 without a hold.  |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 9     | DISCARDED       | R      | 0           | The last capture that ended was discarded. Free    |
|        |              |       |                 |        |             | after an ABORT until the next capture ends.        |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 10    | PLUS_ONE        | R      | 0           | The last accepted capture used ``d + 1``.          |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 11    | FAULT           | R      | 0           | A partition reported a fault (sticky until         |
|        |              |       |                 |        |             | ``core_rst_n``).                                   |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x018  | IRQ_STATUS   | 0     | ACCEPTED        | R/W1C  | 0           | A capture was accepted.                            |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 1     | DISCARDED       | R/W1C  | 0           | A capture was discarded.                           |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 2     | PASS_DONE       | R/W1C  | 0           | A pass ended in all partitions.                    |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 3     | PUBLISH_DONE    | R/W1C  | 0           | A publish completed in all partitions.             |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 4     | PUBLISH_SKIPPED | R/W1C  | 0           | A publish was skipped because both banks were      |
|        |              |       |                 |        |             | held.                                              |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 5     | PASSES_DONE     | R/W1C  | 0           | The passes of a capture ended and the block is     |
|        |              |       |                 |        |             | idle. Not set when ABORT stops the passes.         |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 6     | FAULT           | R/W1C  | 0           | A partition reported a fault (``STATUS.FAULT``     |
|        |              |       |                 |        |             | rose).                                             |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x01C  | IRQ_ENABLE   | 6:0   | ENABLE          | RW     | 0           | Enables for the IRQ_STATUS bits.                   |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x020  | STAMP_LAST   | 15:0  | DIFF            | R      | 0           | Stamp difference (tx stamp minus fb stamp) of the  |
|        |              |       |                 |        |             | last accepted capture, signed.                     |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x024  | STAMP_RANGE  | 15:0  | MIN             | R      | 0x7FFF      | Smallest difference since CLEAR_STAMPS, signed.    |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 31:16 | MAX             | R      | 0x8000      | Largest difference since CLEAR_STAMPS, signed.     |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x028  | COUNTS       | 15:0  | DISCARDS        | R      | 0           | Discarded captures, saturating.                    |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 31:16 | SKIPS           | R      | 0           | Skipped publishes, saturating.                     |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x02C  | PASS_COUNT   | 15:0  | PASSES          | R      | 0           | Passes completed, wrapping.                        |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x030  | TX_POSITION  | 15:0  | POSITION        | R      | 0           | ``smp_clk`` sample number of the first captured    |
|        |              |       |                 |        |             | sample of the last accepted capture.               |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x034  | FB_POSITION  | 15:0  | POSITION        | R      | 0           | ``fb_clk`` sample number of the first window       |
|        |              |       |                 |        |             | sample of the last accepted capture.               |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x040  | MATRIX_ADDR  | 5:0   | INDEX           | RW     | 0           | Matrix entry ``8c + c'``.                          |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 10:8  | PARTITION       | RW     | 0           | Partition ``p``.                                   |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x044  | MATRIX_I     | 17:0  | I               | RW     | 0           | Staged real part of ``D[c][c']``.                  |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x048  | MATRIX_Q     | 17:0  | Q               | W      |             | Writes ``D[c][c']`` of the addressed partition     |
|        |              |       |                 |        |             | with the staged I. Reads 0.                        |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x050  | COEF_ADDR    | 5:0   | INDEX           | RW     | 0           | Working tap ``8c + k``.                            |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 10:8  | PARTITION       | RW     | 0           | Partition ``p``.                                   |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x054  | COEF_I       | 23:0  | I               | RW     | 0           | Staged real part of ``h_c[k]``.                    |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x058  | COEF_Q       | 23:0  | Q               | W      |             | Writes working tap ``h_c[k]`` of the addressed     |
|        |              |       |                 |        |             | partition with the staged I. Reads 0.              |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x060  | SNAP_CTRL    | 0     | HOLD            | RW     | 0           | Write 1 to hold the newest complete bank, 0 to     |
|        |              |       |                 |        |             | release. Reads 1 while a hold is active.           |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 1     | HELD_BANK       | R      | 0           | The held bank. 0 without a hold.                   |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x064  | SNAP_ADDR    | 5:0   | INDEX           | RW     | 0           | Snapshot tap ``8c + k``.                           |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
|        |              | 10:8  | PARTITION       | RW     | 0           | Partition ``p``.                                   |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x068  | SNAP_I       | 31:0  | I               | R      |             | I of the addressed word in the held bank,          |
|        |              |       |                 |        |             | sign-extended. The read latches the word's Q.      |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+
| 0x06C  | SNAP_Q       | 31:0  | Q               | R      | 0           | The Q latched by the last successful SNAP_I read,  |
|        |              |       |                 |        |             | sign-extended.                                     |
+--------+--------------+-------+-----------------+--------+-------------+----------------------------------------------------+

Field values that are signed (``STAMP_THRESH``, ``STAMP_LAST``, ``STAMP_RANGE``)
occupy their bits only, and the bits above read 0. The staged values ``MATRIX_I`` and
``COEF_I`` read back as written in their bits. The address registers do not
increment. A write to ``MATRIX_Q`` sends WRITE_D, and a write to ``COEF_Q`` sends
WRITE_H, to the addressed partition with the staged I and the written Q. A working
tap written while idle is used from the next pass on and appears in a snapshot only
after that pass's publish.

``CONFIG`` is read when the passes start, and ``FB_OFFSET`` and ``STAMP_THRESH`` when
the capture is accepted. The stamp and position registers and ``STATUS.PLUS_ONE``
change only when a capture is accepted.

A hold is taken by writing ``SNAP_CTRL.HOLD = 1``. It takes the newest complete bank
that is not being written. If there is none, the hold fails and ``SNAP_CTRL`` reads 0.
Reading ``SNAP_CTRL`` after the write tells you which happened.

Changes from release 1.0
========================

Release 1.1 changes the top's logic by a functional ECO on the routed top of release
1.0. The partition ``chain_group`` and its layout are the same in both releases. The
ports are unchanged, and the registers differ as follows.

+------------------------------------------------+------------------------------+--------------------------------------+
| Behaviour                                      | Release 1.0                  | Release 1.1                          |
+================================================+==============================+======================================+
| ``ID``                                         | 0x5343_0001                  | 0x5343_0002                          |
+------------------------------------------------+------------------------------+--------------------------------------+
| ``IRQ_STATUS`` bit 6                           | Reserved, reads 0            | FAULT, set when ``STATUS.FAULT``     |
|                                                |                              | rises                                |
+------------------------------------------------+------------------------------+--------------------------------------+
| ``IRQ_ENABLE``                                 | Bits 5:0                     | Bits 6:0                             |
+------------------------------------------------+------------------------------+--------------------------------------+
| ``CTRL.START`` during the publish after the    | Starts a capture             | Ignored                              |
| last pass (``STATUS.BUSY`` is 1)               |                              |                                      |
+------------------------------------------------+------------------------------+--------------------------------------+
| ``STATUS.PHASE`` during that publish           | 0                            | 2                                    |
+------------------------------------------------+------------------------------+--------------------------------------+
| ``MATRIX_Q`` or ``COEF_Q`` write during that   | Taken                        | Refused with ``pslverr = 1``         |
| publish                                        |                              |                                      |
+------------------------------------------------+------------------------------+--------------------------------------+
| ``SNAP_CTRL.HOLD = 1`` while a hold is active  | Moves the hold to the newest | No effect                            |
|                                                | complete bank                |                                      |
+------------------------------------------------+------------------------------+--------------------------------------+

In the last four rows release 1.1 follows the rules of this document, which release
1.0 broke. You tell the releases apart by reading ``ID``. Release 1.0 has no fault
interrupt, so its software learns of a partition fault only by polling
``STATUS.FAULT``. Apart from the two fixes, software written for release 1.0 behaves
the same on 1.1 as long as it writes ``IRQ_ENABLE`` bit 6 as 0. It can then read
``IRQ_STATUS`` bit 6 as 1, and a write of all ones to ``IRQ_STATUS`` clears that bit
with the others.

Release 1.1 still takes error words in the partition while no pass runs, because it
leaves the partition as it was. Release 1.2 fixes that (*Changes in release 1.2*).

Changes in release 1.2
======================

Release 1.2 changes the partition alone, by a functional ECO on the routed partition
of release 1.0. ``chain_group`` ignores ``err_valid`` while no pass runs, as the
partition interface says. The top is release 1.1's, cell for cell and wire for wire,
and only the partition's layout and views inside it are new. The ports and the
register map are those of release 1.1, and ``ID`` still reads 0x5343_0002, because
software sees no difference: the top sends error words only while a pass runs. You
can't tell release 1.2 from 1.1 by a register.

Changes in release 1.3
======================

Release 1.3 changes the top alone, by a functional ECO on the routed top of release
1.0 that carries the changes of release 1.1 as well. The partition is release 1.2's.
The ports and the register map are unchanged, and ``ID`` still reads 0x5343_0002.
Release 1.3 follows the rules of this document and the specification where release
1.2 did not, as follows.

+------------------------------------------------+------------------------------+--------------------------------------+
| Behaviour                                      | Release 1.2                  | Release 1.3                          |
+================================================+==============================+======================================+
| ``CTRL.START`` that waits for a sample or      | Waits as long as the reset   | Discarded and counted 2,816 core     |
| feedback side held in reset or stopped         | or the stop lasts            | cycles after the core took it        |
+------------------------------------------------+------------------------------+--------------------------------------+
| ``CTRL.START`` soon after ``smp_clk`` restarts | Can take the last samples of | Takes the 256 samples from           |
| on a capture that it cut                       | the cut capture              | ``TX_POSITION``                      |
+------------------------------------------------+------------------------------+--------------------------------------+
| ``IRQ_STATUS`` bit 5, PASSES_DONE              | Set at the end of the last   | Set when the block is idle after the |
|                                                | pass, before its publish     | last pass's publish                  |
+------------------------------------------------+------------------------------+--------------------------------------+
| APB response when ``core_rst_n`` falls after   | Rewritten by the reset while | Kept until ``pclk`` has taken it     |
| the core has answered                          | ``pclk`` may be taking it    |                                      |
+------------------------------------------------+------------------------------+--------------------------------------+

Resets
======

No port accepts a transfer while the logic behind it is in reset. Each reset can be
asserted alone, at any time, for at least the minimum length that the specification
derives (*Resets*), and an access may start in the first cycle after any reset ends.
A reset of one domain alone has these effects.

+----------------+--------------------------------------------+------------------------------------------------+
| Reset          | Cleared                                    | Seen at the ports                              |
+================+============================================+================================================+
| ``core_rst_n`` | The sequencer, every register of the map   | ``coef_valid`` falls and stays low until the   |
|                | (they live in ``core_clk``), the working   | next publish has completed in all eight        |
|                | coefficients, the gradient and error       | partitions, and a stream in progress is cut.   |
|                | state, the bank state (no bank complete)   | While the ``pclk`` side sees the core in       |
|                | and the streamer. The sample FIFOs, the    | reset, every access completes with             |
|                | feedback FIFO, the start toggle and the    | ``pslverr = 1``, ``prdata = 0`` and no effect. |
|                | APB handshake are cleared on both sides,   | ``irq`` follows the cleared ``IRQ_STATUS``.    |
|                | and a capture in progress ends in the      | ``pt_out`` keeps passing ``pt_in``.            |
|                | ``smp_clk`` and ``fb_clk`` domains too.    |                                                |
|                | The matrix and the snapshot SRAMs keep     |                                                |
|                | their contents. The sample counters keep   |                                                |
|                | running, so the offset and threshold found |                                                |
|                | before stay valid and only need to be      |                                                |
|                | written again.                             |                                                |
+----------------+--------------------------------------------+------------------------------------------------+
| ``smp_rst_n``  | The capture controller, the ``smp_clk``    | A capture in progress is discarded and counted |
|                | sample counter and the write side of every | (``COUNTS.DISCARDS``, ``STATUS`` bit 9,        |
|                | sample FIFO. The core side clears the read | ``IRQ_STATUS`` bit 1) as soon as the core side |
|                | sides and the start toggle.                | sees the reset. While it is asserted           |
|                |                                            | ``tap_capture`` stays low and no sample is     |
|                |                                            | taken. ``pt_out`` keeps passing ``pt_in``.     |
+----------------+--------------------------------------------+------------------------------------------------+
| ``fb_rst_n``   | The feedback input, the window, the        | A capture in progress is discarded and counted |
|                | ``fb_clk`` sample counter and the write    | when it completes or at the capture timeout.   |
|                | side of the feedback FIFO. The core side   | While it is asserted no feedback word is       |
|                | clears the read side.                      | taken.                                         |
+----------------+--------------------------------------------+------------------------------------------------+
| ``presetn``    | The ``pclk`` half of the APB interface and | While it is asserted ``pready``, ``pslverr``,  |
|                | the ``irq`` synchronizer. The registers    | ``prdata`` and ``irq`` are 0 and no access     |
|                | keep their values.                         | completes. An access whose request had already |
|                |                                            | reached the core side takes effect in full or  |
|                |                                            | not at all.                                    |
+----------------+--------------------------------------------+------------------------------------------------+

After ``smp_rst_n`` or ``fb_rst_n`` the sample counters start again, so the feedback
offset and threshold must be found again (specification, *Setting the offset and the
threshold*). Either reset reaches the core side through synchronizers, so a capture
whose feedback window ends in those cycles can still be accepted.

Where requests meet
===================

Wherever two requests can meet on one address or resource, the outcome is as listed.
Where the order is free, a testbench must accept either result.

+--------------------------------------+--------------------------------------------------------------------+
| Requests                             | Outcome                                                            |
+======================================+====================================================================+
| ``MATRIX_Q`` or ``COEF_Q`` write     | Refused with ``pslverr = 1``. The matrix and the working taps are  |
| while ``STATUS.BUSY`` is 1           | never written while the engine uses them.                          |
+--------------------------------------+--------------------------------------------------------------------+
| ``MATRIX_Q`` or ``COEF_Q`` write,    | The write takes effect before the capture, because commands reach  |
| then ``CTRL.START``                  | the partition in order.                                            |
+--------------------------------------+--------------------------------------------------------------------+
| ``CONFIG``, ``FB_OFFSET`` or         | Accepted. The new value applies from the next point at which it is |
| ``STAMP_THRESH`` written during a    | read (passes start or capture accepted). If the write and that     |
| capture or the passes                | read fall in one cycle, the order is free.                         |
+--------------------------------------+--------------------------------------------------------------------+
| ``CTRL.START`` while ``STATUS.BUSY`` | Ignored, without error.                                            |
| is 1                                 |                                                                    |
+--------------------------------------+--------------------------------------------------------------------+
| ``CTRL.START`` and ``CTRL.ABORT`` in | ABORT acts, START is ignored.                                      |
| one write                            |                                                                    |
+--------------------------------------+--------------------------------------------------------------------+
| ``CTRL.ABORT`` during a capture      | The partitions stop writing. The capture is neither accepted nor   |
|                                      | counted, no interrupt is raised, and ``STATUS.BUSY`` falls. A      |
|                                      | ``START`` that follows waits, with ``STATUS.BUSY`` at 1, until the |
|                                      | old window has ended, so the next capture cannot meet it.          |
+--------------------------------------+--------------------------------------------------------------------+
| ``CTRL.ABORT`` during the passes     | The pass stops at once and the working taps keep their current     |
|                                      | values. The cut pass is not counted, not published and raises no   |
|                                      | interrupt. A publish already in progress completes. The block is   |
|                                      | idle when the partitions report no pass and no publish.            |
+--------------------------------------+--------------------------------------------------------------------+
| ``CTRL.ABORT`` while idle            | No effect.                                                         |
+--------------------------------------+--------------------------------------------------------------------+
| ``CTRL.CLEAR_COUNTS`` or             | The order is free. The event may be counted or cleared.            |
| ``CLEAR_STAMPS`` in the cycle of a   |                                                                    |
| counted event                        |                                                                    |
+--------------------------------------+--------------------------------------------------------------------+
| W1C write to ``IRQ_STATUS`` in the   | The event wins and the bit stays set.                              |
| cycle in which the same bit is set   |                                                                    |
+--------------------------------------+--------------------------------------------------------------------+
| W1C of ``IRQ_STATUS`` bit 6 in the   | The rise wins and bit 6 stays set, as for the other bits.          |
| cycle in which ``STATUS.FAULT``      |                                                                    |
| rises                                |                                                                    |
+--------------------------------------+--------------------------------------------------------------------+
| A partition fault while              | ``STATUS.FAULT`` stays 1 and ``IRQ_STATUS`` bit 6 keeps its value, |
| ``STATUS.FAULT`` is 1                | so a bit cleared after the first fault stays clear. Only a new     |
|                                      | rise of ``STATUS.FAULT``, which follows a ``core_rst_n``, sets it  |
|                                      | again.                                                             |
+--------------------------------------+--------------------------------------------------------------------+
| Publish against the streamer and an  | The publish takes the bank that neither holds, preferring the bank |
| APB hold                             | that is not the newest complete one. With both banks held it is    |
|                                      | skipped, counted in ``COUNTS.SKIPS`` and flagged in ``IRQ_STATUS`` |
|                                      | bit 4.                                                             |
+--------------------------------------+--------------------------------------------------------------------+
| A reader arrives during a publish    | The bank being written is not complete, so the reader takes the    |
|                                      | other bank if that is complete. Otherwise the streamer waits and   |
|                                      | an APB hold fails.                                                 |
+--------------------------------------+--------------------------------------------------------------------+
| A publish falls due while the        | Cannot happen in normal operation, because a publish ends well     |
| previous one is still being written  | before the next pass's first update. If it does, the new publish   |
|                                      | is skipped and counted and the partition reports a fault.          |
+--------------------------------------+--------------------------------------------------------------------+
| Streamer and a ``SNAP_I`` read on    | The streamer goes first, whichever partitions the two read, and    |
| the readback ports                   | the APB read waits (*APB*).                                        |
+--------------------------------------+--------------------------------------------------------------------+
| Snapshot read and publish write in   | The read wins and keeps its fixed 3-cycle latency. The publish     |
| one partition's SRAM                 | write waits a cycle and retries. Both readers only read complete   |
|                                      | banks, so the data never mixes two publishes.                      |
+--------------------------------------+--------------------------------------------------------------------+
| ``SNAP_CTRL.HOLD = 1`` while a hold  | No effect. Release first to move to a newer bank.                  |
| is active                            |                                                                    |
+--------------------------------------+--------------------------------------------------------------------+
| APB hold and streamer on the same    | Both read it, and no publish writes it until both have released    |
| bank                                 | it.                                                                |
+--------------------------------------+--------------------------------------------------------------------+
| ``core_rst_n`` during a stream       | The stream is cut, ``coef_valid`` falls, and the next stream after |
|                                      | a complete publish starts with FIRST set.                          |
+--------------------------------------+--------------------------------------------------------------------+
| ``core_rst_n`` during an APB access  | An access that the core side answered before the reset reached it  |
|                                      | completes normally, up to the fifth ``pclk`` rising edge after     |
|                                      | ``core_rst_n`` falls, and a ``MATRIX_Q`` or ``COEF_Q`` write       |
|                                      | answered so has taken effect. Every other access completes with    |
|                                      | ``pslverr = 1`` and ``prdata = 0``. A ``MATRIX_Q`` or ``COEF_Q``   |
|                                      | write cut so may or may not have written the partition, which the  |
|                                      | reset does not clear.                                              |
+--------------------------------------+--------------------------------------------------------------------+
| ``smp_rst_n`` during a capture       | The capture is discarded and counted as soon as the core side sees |
|                                      | the reset, unless it has already been accepted. It then stays      |
|                                      | accepted, with complete data and the positions of the counters     |
|                                      | before the reset. The pass-through is not affected.                |
+--------------------------------------+--------------------------------------------------------------------+
| ``fb_rst_n`` during a capture        | The capture is discarded and counted when it completes or at the   |
|                                      | capture timeout, unless it was accepted before the core side saw   |
|                                      | the reset, as for ``smp_rst_n``. The pass-through is not affected. |
+--------------------------------------+--------------------------------------------------------------------+
| APB access in the first ``pclk``     | Completes normally, with the extra wait states that *APB* gives.   |
| cycle after ``presetn`` rises        |                                                                    |
+--------------------------------------+--------------------------------------------------------------------+
| APB access within 4 ``pclk`` cycles  | The order is free. The access completes either normally or with    |
| after ``core_rst_n`` rises           | ``pslverr = 1`` and no effect. Later accesses complete normally.   |
+--------------------------------------+--------------------------------------------------------------------+
| Capture not accepted by the capture  | Discarded and counted, and the top sends ABORT to the partitions.  |
| timeout                              | The specification gives the timeout.                               |
+--------------------------------------+--------------------------------------------------------------------+
| ``CTRL.START`` in the first ``pclk`` | Runs a normal capture, because the start reaches both domains      |
| cycle after ``smp_rst_n`` or         | after they have left reset.                                        |
| ``fb_rst_n`` rises                   |                                                                    |
+--------------------------------------+--------------------------------------------------------------------+

Partition ``chain_group``
=========================

This section is for integration and for partition-level benches. Every partition pin
lies on the south edge of the partition's own frame, which faces the spine. Every
output is driven straight from a register at its pin, and every ``core_clk`` input is
registered once at its pin before use.

+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| Port                     | Dir | Width | Clock        | Meaning                                                  |
+==========================+=====+=======+==============+==========================================================+
| ``core_clk``             | in  | 1     |              | Core clock (``scan_clk`` in shift).                      |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``smp_clk``              | in  | 1     |              | Sample clock (``scan_clk`` in shift).                    |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``core_rst``             | in  | 1     | ``core_clk`` | Synchronous reset, active high, from the top's reset     |
|                          |     |       |              | pipeline.                                                |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``smp_rst``              | in  | 1     | ``smp_clk``  | Synchronous reset, active high.                          |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``tap_data``             | in  | 256   | ``smp_clk``  | Bits ``[256p + 255 : 256p]`` of R1's output. Chain ``c`` |
|                          |     |       |              | in ``[32c + 31 : 32c]``, I low, Q high.                  |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``tap_capture``          | in  | 1     | ``smp_clk``  | High for exactly 256 consecutive cycles per capture. The |
|                          |     |       |              | tap register takes ``tap_data`` in each such cycle and   |
|                          |     |       |              | the word enters the sample FIFO in the next.             |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``cmd_valid``            | in  | 1     | ``core_clk`` | A command in this cycle.                                 |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``cmd_op``               | in  | 3     | ``core_clk`` | Opcode.                                                  |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``cmd_addr``             | in  | 6     | ``core_clk`` | Tap or matrix index.                                     |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``cmd_data``             | in  | 48    | ``core_clk`` | Operand.                                                 |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``psum_valid``           | out | 1     | ``core_clk`` | ``psum_data`` holds ``yhat_p[n]``. Samples leave in the  |
|                          |     |       |              | order ``n = 0`` to 255 in every pass.                    |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``psum_data``            | out | 48    | ``core_clk`` | ``{Q[23:0], I[23:0]}``.                                  |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``err_valid``            | in  | 1     | ``core_clk`` | ``err_data`` holds ``e[n]``. Errors arrive in the order  |
|                          |     |       |              | ``n = 0`` to 255. Ignored while no pass runs.            |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``err_data``             | in  | 36    | ``core_clk`` | ``{Q[17:0], I[17:0]}``.                                  |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``readback_req``         | in  | 1     | ``core_clk`` | Read one snapshot word.                                  |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``readback_bank``        | in  | 1     | ``core_clk`` | Snapshot bank 0 or 1.                                    |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``readback_addr``        | in  | 6     | ``core_clk`` | Tap index ``8c + k``.                                    |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``readback_valid``       | out | 1     | ``core_clk`` | High exactly 3 cycles after ``readback_req`` was high at |
|                          |     |       |              | the pin.                                                 |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``readback_data``        | out | 48    | ``core_clk`` | ``{Q[23:0], I[23:0]}`` of that snapshot word.            |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``status_capture_first`` | out | 1     | ``core_clk`` | Pulse: capture word 0 written.                           |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``status_capture_done``  | out | 1     | ``core_clk`` | Pulse: capture word 255 written.                         |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``status_pass_done``     | out | 1     | ``core_clk`` | Pulse: the last update of a pass done.                   |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``status_publish_done``  | out | 1     | ``core_clk`` | Pulse: the 64th word of a publish written.               |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``status_busy``          | out | 1     | ``core_clk`` | Level: capture armed, pass running or publish in         |
|                          |     |       |              | progress.                                                |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``status_fault``         | out | 1     | ``core_clk`` | Sticky until ``core_rst``: error queue empty at a G      |
|                          |     |       |              | slot, queue overflow, or a publish not finished before   |
|                          |     |       |              | the next pass's first update.                            |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``scan_en``              | in  | 1     |              | Scan enable, to every scan enable and clock gate test    |
|                          |     |       |              | enable.                                                  |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``scan_in``              | in  | 24    | ``scan_clk`` | Chain inputs, stitched in the layout.                    |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+
| ``scan_out``             | out | 24    | ``scan_clk`` | Chain outputs, stitched in the layout.                   |
+--------------------------+-----+-------+--------------+----------------------------------------------------------+

The top sends ``err_valid`` to the partition input register 5 cycles after
``psum_valid`` of the same sample left the partition output register. While
``core_rst`` is high the partition takes no command, error or readback request, and
while ``smp_rst`` is high it takes no sample.

Commands
--------

A command is taken in a cycle in which ``cmd_valid`` is high.

+-----+----------+------------------------------------------------------------------+
| Op  | Name     | Action                                                           |
+=====+==========+==================================================================+
| 0   | NOP      | Nothing.                                                         |
+-----+----------+------------------------------------------------------------------+
| 1   | WRITE_H  | Working tap ``h[cmd_addr]`` (index ``8c + k``) = {Q =            |
|     |          | ``cmd_data[47:24]``, I = ``cmd_data[23:0]``}. Ignored while a    |
|     |          | pass runs.                                                       |
+-----+----------+------------------------------------------------------------------+
| 2   | WRITE_D  | ``D[cmd_addr]`` (index ``8c + c'``) = {Q = ``cmd_data[41:24]``,  |
|     |          | I = ``cmd_data[17:0]``}. Ignored while a pass runs.              |
+-----+----------+------------------------------------------------------------------+
| 3   | ARM      | Resets the capture write address. The next 256 words that leave  |
|     |          | the sample FIFO are written to addresses 0 to 255. Words that    |
|     |          | arrive while the partition is not armed are dropped. ARM while   |
|     |          | armed restarts at address 0.                                     |
+-----+----------+------------------------------------------------------------------+
| 4   | PASS     | Runs ``cmd_data[7:0]`` passes (1 to 255, 0 does nothing) back to |
|     |          | back with ``MU_SHIFT = cmd_data[11:8]``.                         |
+-----+----------+------------------------------------------------------------------+
| 5   | PUBLISH  | Copies the 64 working taps, as they are when the command is      |
|     |          | taken, into snapshot bank ``cmd_data[0]``.                       |
+-----+----------+------------------------------------------------------------------+
| 6   | ABORT    | Stops a capture or pass at once. The working taps keep their     |
|     |          | current values. The error queue is emptied, with any word whose  |
|     |          | ``err_valid`` is high at the edge that takes ABORT, and words    |
|     |          | with ``err_valid`` high at any of the next 10 edges are dropped  |
|     |          | without counting as an overflow. This holds also when a PASS is  |
|     |          | taken in those edges, which starts a pass as usual. The first G  |
|     |          | slot of that pass takes the first word that arrives after the 10 |
|     |          | edges, normally its own ``e[0]``. A publish in progress          |
|     |          | completes.                                                       |
+-----+----------+------------------------------------------------------------------+
| 7   |          | Reserved, does nothing.                                          |
+-----+----------+------------------------------------------------------------------+

The top issues ARM only while idle, PASS only after a capture has been accepted, and
PUBLISH right after each ``status_pass_done``. A partition also protects itself. It
ignores ARM and PASS while a pass runs, PASS while a capture is armed and incomplete,
and PUBLISH while a publish is in progress. PUBLISH during a pass is the normal case
and is taken.

Memories
--------

* Capture buffer: two ``fakeram_256x128``. Word ``a`` of the first holds
  ``{x_3[a], x_2[a], x_1[a], x_0[a]}``, the second chains 4 to 7, each chain field
  ``{Q16, I16}``.
* Snapshots: one ``fakeram7_128x64``, address ``64 bank + 8c + k``, data
  ``{16'b0, Q[23:0], I[23:0]}``. A readback request wins the port and a publish write
  that meets it waits a cycle and retries.
* Decorrelation matrix: one ``fakeregfile_64x64`` (one read and one write port),
  address ``8c + c'``, I in bits 17 to 0, Q in bits 49 to 32, other bits 0.

Rules that no test covers
=========================

The testbench (``tb/``) was read against this specification. Every rule above is
exercised by at least one run of ``tests/cases/bench_runs.txt`` (the top's testbench), of
``tests/cases/partition_bench_runs.txt`` (the partition's testbench, ``chain_group_tb``), of
``tests/cases/fault_bench_runs.txt`` (the top's testbench under a wrapper that forces a
partition fault), by the coefficient port monitor or by the pass-through checker, except the
ones below. Port timing is checked by the sign-off timing, not by the testbench, and the scan
chains by the scan shift simulation.

+------------------------------------------------------------------+--------------------------------------------------+
| Rule                                                             | Why it is not covered                            |
+==================================================================+==================================================+
| A publish that falls due while the previous one is still being   | It cannot happen in normal operation, and no     |
| written is skipped and counted, and the partition reports a      | port of the top can slow a publish. The          |
| fault.                                                           | partition's testbench raises the fault of a late |
|                                                                  | publish, but not the skip at the top.            |
+------------------------------------------------------------------+--------------------------------------------------+
| ``test_mode`` changes only while every reset is asserted.        | A rule on the chip, and the testbench never      |
|                                                                  | leaves ``func``.                                 |
+------------------------------------------------------------------+--------------------------------------------------+

These rules have tests that fail on the design, and their runs are listed as open in
``signoff/pending``. Release 1.1 fixes the first two at the top. The third is a bug of
the partition, which release 1.1 leaves as it was, so its test fails on both releases.
Release 1.2 fixes it in the partition, and every test passes on it.
The top sends error words only during a pass, so the top's behaviour is not affected.

+------------------------------------------------------+-------------+----------------------------------------------------+
| Rule                                                 | Fails on    | What the test shows                                |
+======================================================+=============+====================================================+
| ``CTRL.START`` while ``STATUS.BUSY`` is 1 is         | 1.0         | During the publish after the last pass, BUSY is 1  |
| ignored, and ``STATUS.PHASE`` reads 2 until the last |             | but PHASE reads 0, and a START written there       |
| publish has ended.                                   |             | starts a capture (run ``busy_writes`` with         |
|                                                      |             | ``+start_in_last_publish``).                       |
+------------------------------------------------------+-------------+----------------------------------------------------+
| ``SNAP_CTRL.HOLD = 1`` while a hold is active has no | 1.0         | The hold moves to the newest complete bank (run    |
| effect.                                              |             | ``held_banks`` with ``+hold_twice``).              |
+------------------------------------------------------+-------------+----------------------------------------------------+
| The partition ignores ``err_valid`` while no pass    | 1.0 and 1.1 | It ignores error words only just after an ABORT,   |
| runs.                                                |             | as *Commands* gives (run ``abort_errors``). Words  |
|                                                      |             | sent later while idle enter its error queue, and   |
|                                                      |             | the next pass uses them (run ``idle_errors``).     |
+------------------------------------------------------+-------------+----------------------------------------------------+
