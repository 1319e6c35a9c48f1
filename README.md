# Skimmer-CAL

Skimmer-CAL is a live-traffic array calibrator for a 64-chain massive-MIMO transmitter. It
identifies each chain's response (8 complex taps) blindly, from the coupled sum that the
observation receiver returns, by block LMS over 16-sample blocks with the gradient decorrelated
across chains. It is built in ASAP7 at 1.35 GHz as a top level, `skimmer_cal`, holding eight copies
of one hardened partition, `chain_group`, with 34 SRAMs. The 2,048-bit DFE pipeline passes through
the block with exactly two `smp_clk` cycles of latency.

<img src="doc/images/skimmer_cal_gds.png" alt="Merged GDS of the top: eight partitions either side of the spine, the top's M9 straps over them" width="600">

(The merged GDS of the top from the release run, drawn by `scripts/gds_image.py`: M1 grey,
M2 blue, M3 green, the top's M9 straps stippled; the white blocks are the SRAMs.)

**Status: release 1.3 is signed off at both levels: commit `d677284`, whose sources, patches, flows and sign-off configurations are those of `3c4b779`, whose release run (`make signoff` in a clean clone) gave SIGNOFF PASS for the partition and the top with every own check passing, in one piece (runs/031).** Release 1.3 mends four rules that release 1.2.1 broke at the top (a START that waits never timed out, a START soon after a restarted `smp_clk` took stale samples, PASSES_DONE came before the block was idle, and a core reset could rewrite an APB response that `pclk` was taking), leaves `scan_en` free in the top's shift constraints where the flow asks for it, and names the real qualifier of the `fb_position` waiver. It is one functional ECO of release 1.0's routed top that carries 1.1's changes too, on release 1.2's partition, whose layout is unchanged; ID stays 0x5343_0002. CI runs the sign-off's function checks with mutants and the early runs at both levels of 1.3. The commits between them add release 1.3 to the hand-off manifest and change documents; the commits after `d677284` change the README and run records only. Releases 1.1 and 1.2.1 stay signed off as they were (runs/028, runs/030); their tops are built at commit `02ab9b8`.

## Release 1.3

What changed (`doc/interface.rst`, *Changes in release 1.3*, and `doc/specification.rst`,
*Capture and feedback window*):
- The capture timeout counts 2,816 core cycles from ARM, and a START that is still waiting
  2,816 core cycles after the core took it (for an earlier capture's samples or window, or for
  `smp_rst_n` or `fb_rst_n`) is discarded and counted.
- The sample side reports the end of a capture when its last word is written into the
  partitions' sample FIFOs, so the next ARM reaches the partitions after it.
- IRQ_STATUS bit 5, PASSES_DONE, is set when the block is idle after the last pass's publish.
- A core reset loads the APB error response only when the acknowledge changes, and a
  `MATRIX_Q` or `COEF_Q` write is acknowledged two cycles after its grant, so an access that
  completes normally under a reset has taken effect. `pslverr` and `prdata` keep the last
  access's values between accesses and read 0 from `presetn` until the first.

How it is built: `eco/release_1_3.patch` is applied after the patches of 1.1 and 1.2 to a copy
of `rtl/`, `tb/`, the run lists and `constraints/` (`build/release_1_3/src`); `rtl/`, the
constraints and the flow of 1.0 stay as they are. `make final-skimmer_cal_1_3` runs the
functional ECO (`flow/common/eco.mk`, `flow/skimmer_cal_1_3`) on 1.0's routed top with the
partition's 1.2 views and GDS: 228 changed cone ends, 7 new registers, 33 response registers
kept under the names that synthesis now gives them, 450 gates of 1.0 swept, 819 cells added
(35 of them buffers beside kept registers far from their new loads) and none moved.
`signoff/skimmer_cal_1_3.toml` signs it off with a `[frozen]` table against 1.0's routed top
(`make frozen-skimmer_cal_1_3` writes it from the ECO's reports) and goals set from the
patch's synthesized size before the first sign-off run. The partition is 1.2's ECO, rebuilt
byte for byte by the same scripts. `make signoff` and `make handoff` take `RELEASE=1.3`, the
default, or 1.0.

<img src="doc/images/skimmer_cal_1_3_cells.png" alt="The 1.3 ECO's added cells highlighted in the spine: most around the register block and the sequencer, a few beside the streamer's read-data registers" width="600">

(The 1.3 ECO's 819 added cells on the routed top, drawn by `make image-skimmer_cal_1_3`.)

| target | limit | 1.2.1 (runs/030) | 1.3 (runs/031) | source |
|---|---|---|---|---|
| sign-off verdict, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks, recorded | `make signoff`, `chain_group-eco` |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks, recorded | `make signoff`, `skimmer_cal-1.3` |
| top cells added / removed / moved, nets routed again, against 1.0's top | 1.3 goals 1,256 / 1,544 / 0, 15,072 | 157 / 62 / 0, 647 | 852 / 483 / 0, 2,506 (the 33 renamed registers counted on both sides) | sign-off `frozen`, `goals` |
| top setup / hold, sign-off | slack >= 0 | +13.9 / +0.62 ps | +14.6 / +0.64 ps | sign-off `slack` |
| top slew and capacitance | limits | pass | pass at SS, TT and FF, both modes | sign-off `electrical` |
| top static drop, VDD / VSS (est.) | 2.25% | 2.20% / 2.17% | 2.20% / 2.17% | sign-off `ir` |
| top power on the workload (est.) | none set | 481.9 mW | 482.0 mW | sign-off `power` |
| top mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 15 | 26 / 14 (survivors in *Open in 1.3*) | sign-off `mutants` |
| partition setup / hold, sign-off | slack >= 0 | +9.54 / +2.36 ps | +9.54 / +2.36 ps (1.2's partition, byte for byte) | sign-off `slack` |
| partition mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 20 | 30 / 20 | sign-off `mutants` |
| top flat setup SS / hold worst | slack >= 0 | +6.6 / +3.2 ps | +6.9 / +3.2 ps | check-flat-timing |
| scan chains | <= 600 flops | 208 shifted | 24 of 24 and 208 of 208 shifted | scan-shift |
| bench regression | every run passes | top 18, partition 7, fault 3 | top 22, partition 7, fault 3, register block 8 | `make sim-regression-1.3` |
| reset check, RTL / netlist | pass | 4 / 4 seeds | 4 / 4 seeds | `sim-reset-x-1.3`, `sim-reset-x-netlist-1.3` |
| equivalence | proved | patched RTL = partition netlists | patched RTL = synthesized top = ECO netlist, and the partition's as 1.2 | `equivalence-routed-skimmer_cal_1_3` |

Open in 1.3:
- The sign-off bench runs three of the top bench's 22 runs, so the new runs count in
  `make sim-regression-1.3` and not in the sign-off. The control survivor 102, the old form of
  the response clear, is caught only by `apb_response_tb`, which is not a bench of the top.
- The new runs' limits (runs/031): `waiting_starts` times a discard by the `irq` pin, so it
  cannot tell a timer started at the write from one started when the core takes the START;
  `smp_restart` restarts `smp_clk` in its old phase only; `passes_done_idle` covers one pass
  and a publish that completes; `apb_response_tb` sweeps reads only.
- The top's mutants leave four survivors over all modules (11, 23, 29, 30) and six in control
  logic (91, 95, 97, 99, 102, 106). Eight are runs/027's survivors, three of them under new
  numbers, argued unobservable at the top's ports there; run 027's survivor 12 now falls to the
  bench's check of `pslverr` between accesses; 29 ends the capture at the same count and is
  unobservable too (runs/031); 102 is the old response clear, which the sign-off bench does
  not reach.
- The router's own timer times the gated registers in shift with `scan_en` held, so leaving
  it free changed no repair here; the open timer loses them (runs/031).
- IR, power and paths through the feedback SRAMs rest on the abstract, typical-only SRAM
  models and are estimates.

## Release 1.2 and 1.2.1

Release 1.2.1's figures below come from its release run at commit `1bd0e04` (runs/030). Its top
is built by `make signoff RELEASE=1.2` at commit `02ab9b8`; from release 1.3 on, the flows of
1.1's ECO of the top (`flow/skimmer_cal_eco`) and of the 1.2 top (`flow/skimmer_cal_1_2`) stay in
the tree outside the build and CI, since 1.3's top starts from 1.0's. The partition ECO below is
1.3's partition.

What changed (`doc/interface.rst`, *Changes in release 1.2*): the partition ignores
`err_valid` while no pass runs. The top sends error words only during a pass, so software
sees no difference, and ID, ports and registers are those of 1.1.

How it is built: `eco/release_1_2.patch` is applied after 1.1's patch to a copy of the
sources (`build/release_1_2/src`), and `rtl/`, the constraints and the flows of 1.0 and 1.1
stay as they are; rebuilt with the shared ECO scripts, 1.1's ECO gives the same DEF,
database, netlist, SPEF and SDC byte for byte. `make final-chain_group_eco` runs the method
of 1.1's ECO on the partition (`flow/common/eco.mk`): 150 changed cone ends and no new
register, 173 cells copied in, 176 gates of 1.0 swept, only the new logic repaired and only
the changed nets routed. `make views-chain_group_eco` writes its LEF and one Liberty view a
corner, each in a session of its own; the LEF's pins and outline equal 1.0's
(`check-lef-chain_group_eco`, seen to fail on an altered copy). The top of 1.2 is 1.1's DEF,
netlist, SPEF and SDC, with the partition's 1.2 GDS merged into 1.1's GDS
(`make final-skimmer_cal_1_2`). `make signoff` and `make handoff` take `RELEASE=1.2`, now the
default, as well as 1.0 and 1.1.

Release 1.2.1 (commit `1bd0e04`, runs/030) keeps every 1.2 layout file for file and closes
what 1.2 left open:
- The top's sign-off (`skimmer_cal-1.2`) holds the top against 1.0's routed top, the start of
  every release, with 1.1's `keep`, `except` and goals, read from one file that 1.1's
  configuration includes too (`signoff/skimmer_cal_eco_frozen.toml`), so the two cannot
  drift. 1.2 compared the top with 1.1's, whose DEF it is, and the sign-off refused; those two
  `tool:` rows are gone. `check-top-unchanged-1.2` stays for what the sign-off does not show:
  that the top's files are 1.1's.
- The partitions' proofs against their RTL read the stages that synthesis writes beside the
  netlist as hints and run once. Before, the 1.2 partition's proof left the upper 32 bits of
  one lane's `sum_imag` adder tree undecided in most runs and was retried up to 30 times.
- `doc/interface.rst` (*Commands*, ABORT) says what the design does with error words in the
  cycles after ABORT: the word at the ABORT edge is emptied with the queue, words at the next
  10 edges are dropped without counting as an overflow, also once a PASS in those edges has
  started a pass, and that pass's first G slot takes the first later word. The partition
  bench's `abort_pass_errors` tests it, word by word, and kills the drain counter's mutant that
  1.2's sign-off left surviving; it runs in the partition's sign-off extra bench.

<img src="doc/images/chain_group_eco_cells.png" alt="The partition ECO's cells highlighted: the error-queue logic at the south edge and the buffers that carry pass_active to it" width="400">

(The partition ECO's added cells on the routed partition, drawn by `make image-chain_group_eco`.)

| target | limit | 1.0 (runs/026) | 1.2 (run named in each cell) | source |
|---|---|---|---|---|
| sign-off verdict, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks, recorded (030) | `make signoff`, `chain_group-eco` |
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS (1.1: `skimmer_cal-eco`) | SIGNOFF PASS, 30 checks, recorded (030) | `make signoff`, `skimmer_cal-1.2` |
| top cells added / removed / moved, nets routed again, against 1.0's top | goals 198 / 174 / 0, 2,376 | | 157 / 62 / 0, 647 (030; 1.1's figures, runs/028) | sign-off `frozen`, `goals` |
| top setup / hold, sign-off | slack >= 0 | +14.6 / +0.58 ps (1.1: +13.9 / +0.62 ps) | +13.9 / +0.62 ps (030) | sign-off `slack` |
| top static drop, VDD / VSS (est.) | 2.25% | 2.20% / 2.17% | 2.20% / 2.17% (030) | sign-off `ir` |
| partition cells added / removed / moved | goals 346 / 207 / 0 | | 245 / 176 / 0 (0 resized) (030) | sign-off `frozen`, `goals` |
| partition nets routed again | goal 4,152 | | 1,060 (030) | sign-off `frozen` |
| partition setup / hold, sign-off | slack >= 0 | +9.58 / +2.50 ps | +9.54 / +2.36 ps (030) | sign-off `slack` |
| partition flat hold SS / TT / FF, shift | slack >= 0 | +28.7 / +18.6 / +2.5 ps | +28.75 / +18.65 / +2.67 ps (030) | check-flat-timing |
| partition static drop, VDD / VSS (est.) | 0.75% | 0.51% / 0.50% | 0.51% / 0.50% (030) | sign-off `ir` |
| partition router DRC / kit deck | none | 0 / pass | 0 / pass (030) | check-routed; sign-off `routing`, `drc` |
| partition power on the workload (est.) | none set | 54.8 mW | 54.8 mW (030) | sign-off `power` |
| partition mutants, all / control | | 30 of 30 / 20 of 20 (1.0.1, runs/027) | 30 of 30 / 20 of 20; the drain counter's mutant caught by `abort_pass_errors` (030) | sign-off `mutants` |
| partition pins and outline | equal to 1.0's | | 519 pins and the outline equal (029, 030) | check-lef-chain_group_eco |
| top slack through the partition pins, SS / TT / FF, both modes | slack >= 0 | | worst setup +90.4 ps, hold +21.9 ps on 1.2's views (029, 030) | check-partition-pins-1.2 |
| top flat setup SS / hold worst (shift FF) | slack >= 0 | +6.9 / +3.2 ps | +6.6 / +3.2 ps (030) | check-flat-timing |
| top unchanged | equal to 1.1 | | DEF, netlist, SPEF, SDC byte for byte; 372 GDS cells equal (030) | check-top-unchanged-1.2 |
| scan chains | <= 600 flops | 24 + 208 shifted | 24 of 24 and 208 of 208 shifted (030) | scan-shift |
| bench regression | every run passes | | top 18, partition 7 (`idle_errors`, `abort_pass_errors` included), fault 3 (030) | `make sim-regression-1.2` |
| `idle_errors` gate run / guard mutant | pass / caught | fails on 1.0's netlist | passes on the ECO netlist; the mutant is caught (030) | `sim-idle-errors-netlist-1.2`, `sim-guard-mutant-1.2` |
| reset check, RTL / netlist | pass | 4 / 4 seeds | 4 / 4 seeds (030) | `sim-reset-x-1.2`, `sim-reset-x-netlist-1.2` |
| equivalence | proved on the first run | | patched RTL = synthesized partition = ECO netlist, first run, 25 s and 8 s (030) | `equivalence-routed-chain_group_eco` |

Open in 1.2.1:
- The forced-fault wrapper forces signals inside the design, which a sign-off bench must not
  do, so the FAULT interrupt is tested by `make sim-regression-1.2` and not inside the
  sign-off.
- The ECO rebuilds the error queue's 144 entry multiplexers rather than moving their select,
  so it adds 245 cells where one gate would do; the partition's goals were set after its
  first runs (runs/029).
- `abort_pass_errors` compares passes of the partition with each other (a pass started while
  idle, and one that takes the same word later), not with the reference model, which the
  partition bench does not hold.
- The partition's sign-off counts its extra bench (`chain_group_tb`) outside `--release`; the
  design's own bench alone kills 18 of 20 of the control draw (90%, limit 70%).

## Release 1.1

Release 1.1's top is built by `make signoff RELEASE=1.1` at commit `02ab9b8`, and release 1.3
carries its changes in a top ECO of its own.

Release 1.1 is commit `44b2c05`; the commits after it change the README, the run record,
the equivalence budget (900 to 1800 s) and the order of the CI steps only. Its run record
is runs/028, and its figures come from `make signoff` in a clean clone of commit `8fd5305`,
whose RTL, patch, flow and layouts `44b2c05` keeps unchanged.

What changed, from the software's side (`doc/interface.rst`, *Changes from release 1.0*):
- IRQ_STATUS bit 6, FAULT (R/W1C): set in the cycle in which STATUS.FAULT rises, cleared by
  writing 1, set again only by a new rise. IRQ_ENABLE is bits 6:0, and `irq` follows.
- ID reads 0x5343_0002 (1.0: 0x5343_0001), which is how software tells the releases apart.
- CTRL.START written during the publish after the last pass is ignored, and STATUS.PHASE
  reads 2 until that publish has ended (1.0 started a capture and read 0).
- SNAP_CTRL.HOLD = 1 while a hold is active has no effect (1.0 moved the hold).
- Not changed: the partition takes `err_valid` words while no pass runs (release 1.0.1's
  third bug). It lies inside the partition, whose layout 1.1 keeps; the top never sends
  error words then. It stays listed in `signoff/pending`.

How it is built: `rtl/`, the constraints and the flow of 1.0 are unchanged, so `make`
still rebuilds 1.0's databases. The RTL and bench change is `eco/release_1_1.patch`, which
make applies to a copy of the sources. `make final-skimmer_cal_eco` synthesizes the patched
top, compares its cone ends with 1.0's netlist (structure, random patterns and a SAT solver),
copies the 15 changed cones into 1.0's routed top where the layout does not already compute
them, sweeps the 62 gates they replace, places the new cells with every cell of 1.0 locked,
clocks the two new registers from their bank's leaf buffer, stitches them into the shortest
`core_clk` chains, repairs only the new logic, and routes only the changed nets.
`signoff/skimmer_cal_eco.toml` signs the result off with a `[frozen]` table against 1.0's
routed top and goals on the frozen figures.

<img src="doc/images/skimmer_cal_eco_cells.png" alt="The ECO's 157 cells highlighted in the spine around the register block" width="500">

(The ECO's added cells highlighted on the routed top, drawn by `make image-skimmer_cal_eco`.)

| target | limit | 1.0 (runs/026) | 1.1 (runs/028) | source |
|---|---|---|---|---|
| sign-off verdict, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS `skimmer_cal-eco`, 30 checks | sign-off whole run |
| cells added / removed / moved | goals 198 / 174 / 0 | | 157 / 62 / 0 (0 resized) | sign-off `frozen`, `goals` |
| nets routed again | goal 2,376 | | 647 | sign-off `frozen` |
| frozen ports, pins, outline, placement, clock tree | unchanged but the listed cells | | pass; 62 swept gates and 2 new registers listed | sign-off `frozen` |
| setup, SS func, sign-off / flat | slack >= 0 | +14.6 / +6.9 ps | +13.9 / +6.6 ps | sign-off `slack`; check-flat-timing |
| hold, worst, sign-off | slack >= 0 | +0.6 ps | +0.6 ps | sign-off `slack` |
| flat hold at SS / TT / FF, func | slack >= 0 | +28.7 / +18.6 / +10.0 ps | +28.7 / +18.6 / +10.0 ps | check-flat-timing |
| flat hold at SS / TT / FF, shift | slack >= 0 | +8.0 / +6.5 / +3.2 ps | +8.0 / +6.5 / +3.2 ps | check-flat-timing |
| static IR drop, VDD / VSS (est.) | 2.25% | 2.20% / 2.17% | 2.20% / 2.17% | sign-off `ir` |
| router DRC / kit deck | none | 0 / pass | 0 / pass | check-routed; sign-off `routing`, `drc` |
| power on the workload (est.) | none set | 481.9 mW | 481.9 mW | sign-off `power` |
| hold cells / SLVT share | < 7% / <= 28% | 2.80% / 1.34% | 2.80% / 1.34% | check-hold-share, check-slvt-share |
| scan chains | <= 600 flops | 16 own, longest 572; 208 shifted | 16 own, longest 572 (chains 194 and 195 now 572); 208 shifted | check-floorplan, scan-shift |
| cells, synthesized / placed | 50,000 synthesized | 19,176 / 45,618 | 19,239 / 45,713 | sign-off `size`, `placement` |
| mutants, all / control | | 26 of 30 / 15 of 20 | 26 of 30 / 15 of 20, the same nine survivors | sign-off `mutants` |
| RTL coverage, lines / branches | | 99.0% / 96.6% | 99.0% / 96.6% | sign-off `coverage` |
| bench regression, four-state | listed runs only open | top 16 + 2 open, partition 5 + 1 open, fault 1 | top 18, partition 5 + 1 open, fault 3 | `make sim-regression`, `make sim-regression-eco` |
| reset check, RTL / netlist | pass | 4 / 4 seeds | 4 / 4 seeds | `sim-reset-x(-netlist)(-eco)` |
| equivalence | proved | RTL = synthesized = routed | patched RTL = patched netlist = ECO netlist | own equivalence checks, sign-off `equiv`, `rtl` |

Not signed off, or weaker than it looks:
- The sign-off bench's three runs raise no partition fault, so the FAULT logic is tested only
  by the project's regression, under the wrapper that forces a fault from outside the design
  (`fault_irq`, `fault_irq_race`, each seen to fail on 1.0's RTL and on a mutant, runs/028).
- The partition's idle error words stay open in 1.1 (no partition ECO).
- IR, power and paths through the feedback SRAMs rest on the abstract SRAM models, as in 1.0.

## Release 1.0

Release 1.0 is commit `ca83020`. Its layouts are those of commit `1fd23ee`, from which
the release run (runs/026) rebuilt both levels to GDS in a clean checkout with an empty build
folder and ran `make signoff`; the commits after it change documents and run records only.
It signs off both levels at their targets: SIGNOFF PASS at `chain_group` (28 checks) and at `skimmer_cal` (29 checks, drc included), with `signoff/pending` empty and every own check passing. Not signed off, or weaker than it
looks, and listed plainly:
- The IR check takes each partition's current at one point of each of its supply pins, at
  the partition's centre, so the top's figures near the partitions' centres are a model of
  the check's own (runs/025). The top meets its 2.25% share with 0.05% (VDD) and 0.08% (VSS)
  to spare; both rest on the abstract SRAM models and the partitions' simulated workload, and
  are estimates. The next change for the feedback SRAMs, the worst VSS point, would be a
  denser spine M6.
- Mutation: the sign-off command's `mutants` check passes at both levels, but its draws leave
  survivors that no bench test kills (three at the partition, nine at the top, listed in
  runs/026). Release 1.0.1 answers them.
- The sign-off bench holds three of the twelve runs of 1.0; all twelve run in the simulator
  regression (`make sim-regression`).
- Hold at the top passes by 0.6 ps in the sign-off run on the partition's views (+3.2 ps in
  flat timing), and setup by 14.6 ps: little margin for a change of the layout.
- Clock and timing figures that touch the SRAMs rest on their typical-only views.

## Release 1.0.1

Release 1.0.1 is release 1.0 with tests added: the RTL, constraints, flow scripts and layouts
are those of 1.0, and the figures in the table below still come from the release run of 1.0
(runs/026). Its content is complete at commit `b0e4e1e`; the commits after it change the
README and run records only. What it adds, from runs/027:
- Mutation survivors at the partition: none. The sign-off command's `mutants` check catches
  30 of 30 and 20 of 20 at `chain_group` (29 and 18 in 1.0). Survivor 16 (a matrix write
  during a core reset) falls to the sign-off run `phase`, which now writes a matrix entry,
  resets the core alone and runs its checked pass on the kept matrix. Survivors 98 and 103
  fall to the new partition testbench, `chain_group_tb`, which the partition's sign-off runs
  as an extra bench (not counted under `--release`, where the control draw would be 18 of 20).
- Mutation survivors at the top: the same nine (26 of 30 and 15 of 20 caught, as in 1.0). None
  of them is seen at the top's ports in any legal use; runs/027 gives the argument for each,
  established by reading the logic around the mutated line. In short:
  - 10 (`chain_group.sv:180`) and 91 (`chain_group.sv:177`): the partition's own ABORT and ARM
    guards, which the top never exercises (it sends ABORT only with a valid command, and ARM
    only when every partition is idle); the partition testbench tests both guards.
  - 12 (`cal_apb_bridge.sv:60`): `pslverr` reads 1 after `presetn` only while `pready` is low,
    where APB gives it no meaning. It is the only one of the nine that changes a pin.
  - 24 (`cal_feedback_capture.sv:72`): on `fb_rst_n` the level's synchronizer restarts from
    0 too, and a core reset ends the capture level before it ends itself, so the held
    previous level makes no difference.
  - 30 (`decorrelation_control.sv:26`): an extra register-file read during a core reset,
    overwritten by each operation's own read before use.
  - 95 (`pass_sequencer.sv:150`): with two lanes, the high capture SRAM's output register
    already holds the word that lane groups 2 and 3 would read.
  - 97 and 99 (`sync_2ff.sv:18` and `:17`): stale sample words after a core reset reach a
    partition that is not armed and are dropped; the new run `core_reset_capture` shows it.
  - 105 (`cal_apb_bridge.sv:84`): the request data changes only while the core side does not
    read it.
- Tests for every interface rule that a bench run can reach: three new runs of the top's
  testbench (`busy_writes`, `held_banks`, `event_races`), the run `core_reset_capture`, a lower
  bound of 2 wait states in the APB master, the partition testbench (`guards`, `abort`,
  `abort_end`, `abort_errors`, `fault`), and a wrapper that forces one partition's fault to test
  STATUS.FAULT at the top. `doc/interface.rst` lists what stays untested and why.
- Three of the new tests fail on the design, and are listed as open in `signoff/pending`
  (runs/027): START written during the publish after the last pass starts a capture (and
  PHASE reads 0 there); HOLD = 1 during a hold moves the hold to the newest bank; the partition
  takes `err_valid` words while no pass runs. `make sim-regression` counts them as open, and
  fails if one of them passes.
- The sign-off command's `bench`, `mutants` and `coverage` rerun at both levels, and `gatesim`
  at both levels with the new runs: each passes (runs/027).

## Targets and results

Figures come from the release run (runs/026, commit `1fd23ee`): the sign-off command's whole
run at each level (`runs/signoff.csv`) and the own checks of `make signoff` on the same layouts.
Timing is with extracted parasitics, 5% derates and the 3% setup uncertainty. Figures that rest
on the abstract, typical-only SRAM models are estimates, marked (est.).

| target | limit | chain_group | skimmer_cal | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | runs/026 |
| setup, SS, func and shift | slack >= 0 | +9.6 ps | +14.6 ps (block's views); flat +6.9 ps | sign-off `slack`; check-flat-timing |
| hold, worst of SS, TT, FF and both modes | slack >= 0 | +2.5 ps | +0.6 ps (block's views); flat +3.2 ps (shift, FF) | sign-off `slack`; check-flat-timing |
| flat hold at SS / TT / FF, func | slack >= 0 | +28.7 / +18.6 / +12.4 ps | +28.7 / +18.6 / +10.0 ps | check-flat-timing |
| flat hold at SS / TT / FF, shift | slack >= 0 | +28.7 / +18.6 / +2.5 ps | +8.0 / +6.5 / +3.2 ps | check-flat-timing |
| hold buffers and delay cells, each corner | < 7% of cell area | 2.82% at SS, TT and FF (238.6 um2) | 2.80% at SS, TT and FF (173.4 um2) | check-hold-share |
| insertion delay at SS / TT / FF | 650 ps at SS | 249.0 ps from the partition pin (core_clk, SS) | core_clk 553.4 / 430.7 / 367.4 ps; smp_clk 537.5 / 415.7 / 353.1 ps | check-clocks |
| skew at SS, block / within a partition | 120 ps / 60 ps | core_clk 37.6, smp_clk 12.1 ps | core_clk 51.6, smp_clk 113.5 ps / 37.6 ps | check-clocks |
| partition clock pins in shift, SS | within 30 ps | | 2.5 ps | check-clocks |
| crossings between trees in shift | within 30 ps | | +14.9 ps (FF) | check-clocks |
| SLVT share | <= 28% of cells | 4.43% | 1.34% | check-slvt-share |
| static IR drop, VDD / VSS (est.) | 0.75% partition, 2.25% top, 3% in all | 0.51% / 0.50% | 2.20% / 2.17% (15.4 mV at u_group2 / 15.2 mV at a feedback SRAM); in all within 2.72% | sign-off `ir`, runs/025 |
| power on the workload (est.) | none set | 54.8 mW | 481.9 mW, eight partitions included | sign-off `power` |
| scan_en slew at SS | 0.32 ns | passes | worst 0.215 ns (runs/024) | sign-off `electrical` |
| router DRC / kit deck | none | 0 / pass | 0 / pass (484 of 2,418 windows, 2,249 s) | check-routed; sign-off `routing`, `drc` |
| scan chains | <= 600 flops | 24 chains, longest 478 | 16 own chains, longest 572; 208 chains shifted at the top | check-floorplan, scan-shift |
| cells, synthesized | 76,000 / 50,000 | 41,433 | 19,176 | sign-off `size` |
| cell area (no fill, taps) | | 8,458.3 um2, 50,143 placed cells | 6,186.0 um2, 45,618 placed cells | sign-off `placement` |
| die area | 17,530 / 236,041 um2 (frozen outline) | 17,530 um2 (143.64 x 122.04 um) | 236,040 um2 (614.56 x 384.08 um) | sign-off `goals` |
| partition utilization at start | 62% | 61.6% of the area left by macros and halos | | check-floorplan |
| top channels | <= 12 um | | 5.00 to 8.42 um | check-floorplan |
| lanes, pass work | 2 to 5; L x pass_cycles <= 40,964 | L = 2, 2 x 20,480 = 40,960 | same bench | sign-off `goals` |
| RTL coverage, lines / branches | | 100% / 99.3% | 99.0% / 96.6% | sign-off `coverage` |

## What is closed and what is open

Closed, each by the release run (runs/026) unless a run is named:
- Release 1.3 (runs/031): the four top-level rules mended and tested (a START that waits ends
  at the capture timeout, no stale samples after a restarted `smp_clk`, PASSES_DONE when idle,
  an acknowledged APB response kept through a core reset), the top's shift constraints with
  `scan_en` free where the flow asks for it, set in both ECO stages, and the `fb_position`
  waiver's reason, as one functional ECO of 1.0's routed top on 1.2's partition: SIGNOFF PASS
  at both levels and every own check passing, from one `make signoff` in a clean checkout of
  `3c4b779` (release 1.3 is `d677284`).
- CI runs the sign-off's function checks with mutants and the early runs at both levels of the
  release that ships (`SHIPPED` in `scripts/check_all.sh`), each seen to fail with one bench
  check weakened so that a mutant survives (runs/031).
- Release 1.2.1 (runs/030): release 1.2's partition ECO and top, SIGNOFF PASS at both levels
  (`chain_group-eco` and `skimmer_cal-1.2`, recorded) and every own check of both 1.2 layouts
  passing, from one `make signoff` in a clean checkout of `1bd0e04`; the top held against
  1.0's routed top with 1.1's goals; the partitions' proofs decided on their first run; the
  ABORT window specified and tested.
- Release 1.2 (runs/029): the partition's functional ECO for its idle error words, with its
  views, and the 1.2 regression with `idle_errors` passing.
- Release 1.1 (runs/028): the fault interrupt, the new ID and the two top-level fixes, as a
  functional ECO on 1.0's routed top, signed off by its own configuration with a `[frozen]`
  table against 1.0 (runs/028): `make signoff` from a clean checkout, SIGNOFF PASS at the partition and the ECO top, every own check of the ECO layout passing.
- Release 1.0.1 (runs/027): every mutation survivor at the partition killed by a sign-off
  bench run; a test for every interface rule that a bench run can reach; the partition's own
  testbench; `bench`, `mutants`, `coverage` and `gatesim` passing at both levels with the new
  runs. `make -n signoff` now only prints.
- Sign-off: the partition's whole run gives SIGNOFF PASS; the top's whole run, drc included, gives SIGNOFF PASS with 29 checks passed, both from the release run of commit `1fd23ee`, recorded in `runs/signoff.csv`.
- The scan_en tree at the top, kept from later repairs, with a leaf beside each partition pin
  and repeaters on the long branches: 4,893 scan enables over 0.32 ns became none (runs/024).
- The top's static drop, read from the IR check's own files and brought from 3.17% / 2.74%
  to 2.20% / 2.17% by denser M7 over the partitions and wider M8 (runs/025).
- Clocks by script at both levels, flat timing at SS, TT and FF in both modes with the top's
  own port references, hold cells under 3% at both levels, insertion, skew and the shift
  pin pair and crossings (check-implementation, the tables above and `doc/integration.rst`).
- Scan shift through all 24 chains of the partition and all 208 chains of the top, the
  four-state reset check on the RTL and the synthesized top, the floorplan and scan targets,
  routed slack and router DRC, and the equivalence of every netlist with the RTL.
- The specification, interface, integration guide and design review (`doc/`), the reference
  model (`model/`), the RTL of both levels and the self-checking testbench.
- `make check` (continuous integration): 60 steps, all passing on a clean clone of
  commit `d677284` with an empty home directory in 2,309 s, the machine to itself
  (runs/031). The steps run side by side: the function checks beside the partition's flow,
  the partition's checks and its ECO beside the top's flow, then the 1.3 ECO of the top and
  the checks that read it, and the partition's four proofs last. For each configuration of
  the release that ships (`SHIPPED` in `scripts/check_all.sh`, one line a level:
  `chain_group_eco` and `skimmer_cal_1_3`), `function-NAME` runs the sign-off's lock, design,
  bench, coverage and mutants at 4 cores, and `early-NAME` runs `signoff --early` on the
  routed DEF of its ECO (these levels have no placement stage of their own; on the synthesized
  netlists the early run judges no taps). The 1.0 levels keep their steps. Each new function
  step was seen to fail with the bench weakened so that a mutant survives: the top's with the
  `pslverr` half of the new check between accesses removed (survivor 12, 25 of 30 caught,
  bar 26), the partition's with both of the top bench's coefficient comparisons weakened (17
  of 30); with any one of three of its checks weakened it still passed, since the top's bench
  alone catches 30 of 30 there (runs/031). The 1.3 top's mutants take about 28 minutes at 4
  cores, so CI stays over the specification's aim of 30 minutes. The proofs of both
  synthesized partitions read the stages that synthesis writes beside the netlist as hints and
  run once (`tools/README.rst`, runs/030).
- `make handoff` from the release layouts: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF
  and SDC of both levels, with the read-back of the top's views (`doc/integration.rst`).

Open:
- Release 1.1 fixes two of the three design bugs that release 1.0.1's tests show; the third,
  the partition taking `err_valid` words while no pass runs, is fixed by release 1.2's
  partition ECO and stays listed in `signoff/pending` for releases 1.0 and 1.1 (runs/027,
  runs/028, runs/029). Release 1.0's layouts keep all three, listed as `sim.*` rows.
- What *Release 1.3* lists as open in 1.3, and *Release 1.2 and 1.2.1* in 1.2.1.
- The rules that `doc/interface.rst` lists as untested: a publish skipped at the top because
  the previous one is still being written, and `test_mode` changing outside reset.
- The check that the streamer goes before a SNAP_I read assumes that a stream's timing
  depends only on `coef_ready`.
- The IR check's model of a hardened block (one point a supply pin), which makes the top's
  drop at the partitions a figure of that model; the top meets its share under it.
- The sign-off bench runs three of the top's bench runs (22 in release 1.3), since its
  cycle-based simulator runs the design at about 3,400 core cycles a second;
  `make sim-regression-1.3` runs all of them.

`signoff/pending` holds failing bench runs, under keys that the project's own regression
reads (`sim.*` for release 1.0's sources, `sim-eco.*` for 1.1's, whose regression runs at
commit `02ab9b8`); it holds no `tool:` row.

## Using the repository

You need the installed tools that `tools/README.rst` lists, the ASAP7 platform of the stock flow,
Python 3 with numpy, and the machine's `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make check` | the test command: everything that continuous integration runs, ending in `check: N passed, M failed` |
| `make signoff` | release 1.3: both levels of 1.0 to GDS, 1.2's ECO of the partition with its views, 1.3's ECO of the top, the sign-off command on the partition and the 1.3 top (figures into `runs/signoff.csv`) and every own check of those layouts; fails if any part fails or cannot run. `RELEASE=1.0` signs off release 1.0; releases 1.1 and 1.2 are signed off by `RELEASE=1.1` and `1.2` at commit `02ab9b8` |
| `make handoff` | the GDS, LEF, Liberty, netlist, SPEF and SDC of both levels into `build/handoff/1.3/` (or `RELEASE=1.0`, into its own folder), from the routed files |
| `make final-skimmer_cal_1_3` | release 1.3: the patched sources, their synthesis, the cone comparison and the ECO stage on 1.0's routed top, into `build/skimmer_cal_1_3/`; `make frozen-skimmer_cal_1_3` writes the sign-off's frozen table from its reports |
| `make final-chain_group_eco`, `make views-chain_group_eco` | release 1.2's ECO of the partition, which 1.3 ships, and its views |
| `make sim-regression-1.3`, `make sim-reset-x-1.3`, `make sim-reset-x-netlist-1.3` | the bench regression (22 runs of the top's bench, 7 of the partition's, 3 under the forced-fault wrapper, 8 of the register block's `apb_response_tb`) and the four-state reset check on release 1.3's patched sources and netlist |
| `make check-implementation-skimmer_cal_1_3`, `make check-routed-skimmer_cal_1_3`, `make check-floorplan-skimmer_cal_1_3`, `make scan-shift-skimmer_cal_1_3`, `make equivalence-routed-skimmer_cal_1_3` | the own checks of the 1.3 top's layout |
| `make report-shift-gated-skimmer_cal`, `make report-shift-gated-chain_group` | shift hold paths to the registers behind the clock gates, with `scan_en` held and free |
| `make synth-chain_group`, `make place-chain_group`, `make final-chain_group` | synthesis, placement and the routed partition with its GDS, netlist, SPEF and SDC, into `build/` |
| `make views-chain_group` | the partition's LEF and one timing view for each of SS, TT and FF, for the top |
| `make synth-skimmer_cal`, `make place-skimmer_cal`, `make final-skimmer_cal` | the same for the top |
| `make scan-shift-chain_group`, `make scan-shift-skimmer_cal` | scan shift simulation through every chain |
| `make check-routed-chain_group`, `make check-routed-skimmer_cal` | routed slack in both modes and router DRC against the pending list |
| `make check-floorplan-chain_group`, `make check-floorplan-skimmer_cal` | floorplan and scan chain targets |
| `make sim-regression` | every bench run in the four-state simulator: 18 of the top's bench, 7 of the partition's, 1 under the forced-fault wrapper; runs listed in `signoff/pending` count as open |
| `make sim-reset-x`, `make sim-reset-x-netlist` | the four-state reset check on the RTL and on the synthesized top |
| `make equivalence-chain_group`, `make equivalence-skimmer_cal` | netlists against the RTL |
| `make check-implementation` | flat timing at SS, TT and FF in both modes, clock insertion and skew, and the hold buffer and SLVT shares of the routed levels, into `build/checks/` |
| `make image-gds-skimmer_cal` | the picture above, from the top's merged GDS |
| `signoff run signoff/chain_group.toml` | the sign-off command at one level (`--only`, `--early` for parts) |

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/common` holds the wrappers of SRAMs, clock gates, clock muxes and synchronizers |
| `macros/` | behavioural models of the four SRAM macros |
| `tb/`, `tests/cases/` | the top's testbench, the partition's testbench (`chain_group_tb`), the forced-fault wrapper, their generated inputs and run lists |
| `model/` | the reference model (`python3 -m pytest model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplans, grids, scan, placement, clock tree, repair and routing scripts of both levels; `flow/common` the functional ECO method, `flow/chain_group_eco` the partition ECO and `flow/skimmer_cal_1_3` the top ECO of 1.3; `flow/skimmer_cal_eco` and `flow/skimmer_cal_1_2` hold the tops of 1.1 and 1.2, which run at commit `02ab9b8` |
| `tools/` | everything that names a particular tool, with their versions |
| `signoff/` | the specification's limits, the configurations (`chain_group_eco.toml` and `skimmer_cal_1_3.toml` for release 1.3, with the frozen table in `skimmer_cal_1_3_frozen.toml`; `skimmer_cal_eco.toml` and `skimmer_cal_1_2.toml` for 1.1 and 1.2) and the pending list |
| `eco/` | the patches of the RTL, the benches and the top's shift constraints of releases 1.1, 1.2 and 1.3 |
| `scripts/` | the project's own checks, the IR diagnosis and the pictures |
| `doc/`, `runs/` | specification, interface, integration guide, design review; run records |
