====
Runs
====

Each row below is a run of the partition (``chain_group``) or the top
(``skimmer_cal``) that decided something, failed ones included. The figures come
from the runs recorded here, and each row names its record. Timing is at SS
0.63 V 100 C with 5% derates, with ideal clocks up to run 014 and with the clock
trees and extracted parasitics from run 015 on. Every figure that includes an SRAM
rests on the abstract SRAM models, characterized at the typical corner only, and is
therefore an estimate.

.. list-table::
   :header-rows: 1
   :widths: 5 9 16 14 7 6 9 6 16 12

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
     - Record
   * - 001
     - partition
     - synthesis
     - +1 ps (wire-load estimate, first RTL at ``L = 4``)
     - not run
     - not run
     - not run
     - not run
     - 42,370 cells, 10,252 um2 at ``L = 2``
     - ``001-trial-synthesis.rst``
   * - 002
     - partition
     - floorplan
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``002-floorplan-repair.rst``
   * - 003
     - partition
     - placement and global route
     - +22.6 ps
     - 0
     - not run
     - 2
     - not run
     - 47,970 cells, 62.2% of the free area
     - ``003-partition-placement.rst``
   * - 004
     - partition
     - abstract
     - +22.6 ps (unchanged)
     - 0
     - not run
     - 2
     - not run
     - 143.64 x 122.04 um
     - ``004-partition-abstract-pins.rst``
   * - 005
     - partition
     - early sign-off, failed
     - +22.6 ps (placed DEF of 003)
     - 0
     - not run
     - not run
     - not run
     - not run
     - ``005-partition-early-signoff.rst``
   * - 006
     - partition
     - floorplan check, scan chains
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``006-scan-trace.rst``
   * - 007
     - top
     - global route, placeholder partition
     - not run
     - not run
     - not run
     - 15,274 before, 1,421 after
     - not run
     - die 560 x 350.3 um
     - ``007-top-port-strips.rst``
   * - 008
     - top
     - global route, spine sweep
     - +5.4 ps (placeholder), -10.8 ps (abstract, 130 um spine)
     - not run
     - not run
     - 9 at 130 um, 22 at 120 um
     - not run
     - die 614.56 x 384.08 um
     - ``008-top-spine-height.rst``
   * - 009
     - top
     - constraints check
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``009-top-check-setup.rst``
   * - 010
     - top
     - placement and global route
     - +16.7 ps placed, +3.95 ps after global route
     - 0
     - not run
     - 18
     - not run
     - 19,922 cells synthesized, 44,540 placed and 7,070 taps
     - ``010-top-abstract-placement.rst``
   * - 011
     - top
     - early sign-off, partial
     - +3.95 ps (010)
     - 0
     - not run
     - 18 (010)
     - not run
     - not run
     - ``011-top-early-signoff.rst``
   * - 012
     - top, RTL
     - bench regression, 12 runs pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``012-bench-first-runs.rst``
   * - 013
     - top
     - placement with 16 scan chains stitched
     - -27.5 ps
     - -65.5 ps
     - not run
     - not run
     - not run
     - 46,047 cells placed, 147,251 um2
     - ``013-top-scan.rst``
   * - 014
     - top, RTL and synthesized netlist
     - four-state reset check (8 runs pass) and coverage at both levels
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``014-reset-x.rst``
   * - 015
     - partition
     - routed, GDS, views for SS, TT and FF
     - +19.3 ps
     - 0
     - +0.9 ps (shift, TT), met at every corner in both modes
     - 0 after detailed routing
     - 0
     - 53,236 standard cells, 8,767 um2; hold buffers 5.22%
     - ``015-partition-route.rst``
   * - 016
     - partition
     - whole sign-off run: 26 checks pass, ir and record fail
     - +25.1 ps
     - 0
     - +1.4 ps
     - 0
     - 0
     - 8,766.6 um2 of cells, 55.1 mW (estimate)
     - ``016-partition-signoff.rst``
   * - 017
     - top
     - routed, GDS, on the partition's views
     - +7.6 ps (flat)
     - 0
     - -110.4 ps (shift, SS)
     - 0 after detailed routing
     - 0
     - 80,796 standard cells, 9,199 um2; hold buffers 20.89%
     - ``017-top-route.rst``
   * - 018
     - top
     - whole sign-off run: electrical and slack open, power and ir not measured
     - met
     - 0
     - -100.0 ps (shift, SS)
     - 0
     - 0 (router)
     - 9,199 um2 of cells
     - ``018-top-signoff.rst``
   * - 019
     - partition (top floorplan database)
     - macro straps; routed partition rebuilt; IR measured at both levels
     - +25.2 ps (sign-off)
     - 0
     - -24.2 ps (shift, SS, one port path)
     - 0
     - 0
     - partition drop 0.62% / 0.63%; top 4.01% / 2.55% without the partitions' current
     - ``019-supply.rst``
   * - 020
     - both
     - ECO stage after routing
     - +19.9 ps (scratch copy)
     - 0
     - +2.7 ps after the ECO (scratch copy with 57 misses)
     - not run
     - 0
     - not run
     - ``020-eco-stage.rst``
   * - 021
     - partition
     - clock structure by script, routed, views
     - met
     - 0
     - met
     - 0
     - 0
     - insertion 250.9 ps from the pin at SS
     - ``021-partition-clock.rst``
   * - 022
     - top
     - clock structure by script, routed
     - met (flat)
     - 0
     - met (flat, every corner and mode)
     - 0
     - 0
     - hold cells 0.96% in the trial, 5.69% at commit ``271adcb``
     - ``022-top-clock.rst``
   * - 023
     - both
     - whole sign-off runs: partition PASS (29), top 27 pass, electrical fail, ir open
     - +9.6 ps / met
     - 0
     - +2.5 ps / met
     - 0
     - 0 (drc 4,126 s at the top)
     - 54.8 mW a partition, 439 mW for eight (estimates)
     - ``023-signoff-closure.rst``
   * - 024
     - top
     - scan_en tree kept from repairs, leaf per partition pin, repeaters
     - +26.7 ps (sign-off)
     - 0
     - +2.7 ps (sign-off)
     - 0
     - 0
     - scan-enable slew 0.215 ns at SS (was 2.825 ns)
     - ``024-top-scan-enable.rst``
   * - 025
     - top
     - IR diagnosis and three attempts on the grid (power and ir only)
     - +20.2 ps (attempt 1)
     - 0
     - +3.6 ps (attempt 1)
     - 0 (attempt 2 on a 6 um M8 pitch failed global routing)
     - 0
     - drop 3.17% / 2.74% before, 2.20% / 2.17% after (estimates)
     - ``025-top-supply.rst``
   * - 026
     - both
     - release run: ``make signoff`` from a clean checkout, SIGNOFF PASS at both levels
     - +9.6 ps / +14.6 ps
     - 0
     - +2.5 ps / +0.6 ps
     - 0
     - 0; drc passes (2,249 s at the top)
     - 8,458.3 / 6,186.0 um2 of cells; 54.8 / 481.9 mW (estimates)
     - ``026-release.rst``
   * - 027
     - both
     - tests only: survivors and untested rules; ``bench``, ``mutants``, ``coverage`` and
       ``gatesim`` rerun on the layouts of 026
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - partition mutants 30 of 30 and 20 of 20; three tests fail on the design
     - ``027-survivors-and-rules.rst``
   * - 028
     - top
     - release 1.1: functional ECO on 1.0's routed top, ``make signoff`` from a clean
       checkout, SIGNOFF PASS at both levels (the ECO top's own configuration)
     - +13.9 ps (flat +6.6 ps)
     - 0
     - +0.6 ps
     - 0
     - 0; drc passes (5,949 s)
     - 6,195.8 um2 of cells; 157 cells added, 62 removed, 0 moved; 481.9 mW (estimate)
     - ``028-release-1.1-eco.rst``
   * - 029
     - partition
     - release 1.2: functional ECO on 1.0's routed partition, ``make signoff`` from a clean
       checkout; partition SIGNOFF PASS, top SIGNOFF OPEN on its ``frozen`` check and goals,
       which the sign-off refuses on a layout equal to its start (top as 1.1's: +13.9 ps,
       +0.6 ps)
     - +9.54 ps (flat +6.44 ps)
     - 0
     - +2.36 ps
     - 0
     - 0; drc passes (1,207 s)
     - 8,474.3 um2 of cells; 245 cells added, 176 removed, 0 moved; 54.8 mW (estimate)
     - ``029-release-1.2-partition-eco.rst``
   * - 030
     - both
     - release 1.2.1: ``make signoff`` from a clean checkout of release 1.2's layouts, SIGNOFF
       PASS at both levels in one piece, the top held against 1.0's routed top (157 cells
       added, 62 removed, 0 moved, 647 nets); partition proofs decided on their first run
       (partition +9.54 ps, +2.36 ps)
     - +13.9 ps (flat +6.59 ps)
     - 0
     - +0.6 ps
     - 0
     - 0; drc passes at both levels (534 s and 1,910 s)
     - as run 029; partition mutants 30 of 30 and 20 of 20 with ``abort_pass_errors``
     - ``030-release-1.2.1.rst``
   * - 031
     - both
     - release 1.3: functional ECO of 1.0's routed top with 1.1's and 1.3's changes on 1.2's
       partition, ``make signoff`` from a clean checkout, SIGNOFF PASS at both levels in one
       piece (852 cells added, 483 removed, 0 moved, 2,506 nets against 1.0's top)
     - +14.6 ps (flat +6.94 ps)
     - 0
     - +0.64 ps
     - 0
     - 0; drc passes at both levels (594 s and 2,416 s)
     - 6,223.0 um2 of cells at the top; 482.0 mW (estimate); top mutants 26 of 30 and 14 of 20
     - ``031-release-1.3.rst``

The equivalence check proves both synthesized netlists equal to the RTL and the
placed partition equal to its synthesized netlist, with ``scan_en`` held at 0. A
netlist with one gate swapped is reported as different. The sign-off command's
``equiv`` and ``rtl`` checks compare the routed netlists (runs 016 and 018).
