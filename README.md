# Skimmer-CAL

Skimmer-CAL is a live-traffic array calibrator for a 64-chain massive-MIMO transmitter. It
identifies each chain's response (8 complex taps) blindly, from the coupled sum that the
observation receiver returns, by block LMS over 16-sample blocks with the gradient decorrelated
across chains. It is built in ASAP7 at 1.35 GHz as a top level, `skimmer_cal`, holding eight copies
of one hardened partition, `chain_group`, with 34 SRAMs. The 2,048-bit DFE pipeline passes through
the block with exactly two `smp_clk` cycles of latency.

<img src="doc/images/skimmer_cal_routed.png" alt="Routed top level: eight partitions either side of the spine" width="480">

**Status: the partition is signed off (SIGNOFF PASS, runs/023); the top is not.** The top
passes 27 of the sign-off command's checks and fails `electrical` (scan_en slew at the error
tree's scan enables) and `ir` (3.17% against its 2.25% share with the partitions' current).
Figures below the table of the first pass are superseded by runs 019 to 023 and
`doc/integration.rst`, which carry the figures of commit `271adcb`: insertion 560.8 / 536.9 ps
at SS, hold cells 2.82% and 5.69%, flat setup and hold met at every corner in both modes. The
last clean-clone CI run (commit `a42d8a9`) passed 31 of 32 steps; the one miss, the floorplan
check's edge for `smp_clk`, is mended in `3e99ce7` and not yet rerun. RTL freeze: commit `69ac7a1`.

## Targets and results

Figures come from the layouts that the flow builds at commit `91d06ce` (runs/015 to runs/018),
and from the sign-off runs and own checks on them. Timing is with extracted parasitics, 5%
derates and the 3% setup uncertainty. SRAM figures rest on the abstract, typical-only SRAM models
and are estimates.

| target | limit | chain_group | skimmer_cal (flat with 8 partitions) | run |
|---|---|---|---|---|
| setup, SS, func and shift | slack >= 0 | +19.3 ps | +7.6 ps | 015, 017, check-flat-timing |
| hold at SS, TT, FF, func | slack >= 0 | +34.2, +21.0, +12.8 ps | -85.4, -75.6, -71.8 ps (pending) | check-flat-timing |
| hold at SS, TT, FF, shift | slack >= 0 | +1.1, +0.9, +2.2 ps | -110.4, -86.3, -72.7 ps (pending) | check-flat-timing |
| hold buffers and delay cells | < 7% of cell area | 5.22% | 20.89% (pending) | check-hold-share |
| insertion delay, SS / TT / FF | 650 ps | 349 ps from the partition pin | 767 / 548 / 424 ps on core_clk (SS pending) | check-clocks |
| skew, block / partition, SS | 120 ps / 60 ps | 31 ps | 47 ps / 31 ps | check-clocks |
| partition clock pins in shift | within 30 ps | | 51 ps at SS (pending) | check-clocks |
| SLVT share | <= 28% of cells | 3.6% | 0.02% | check-slvt-share |
| router DRC | none | 0 | 0 | check-routed |
| partition utilization at start | 62% | 62.2% of the area left by macros and halos | | 003 |
| top channels | <= 12 um | | 5.0 to 8.4 um | 008 |
| scan chain length | <= 600 flops | 24 chains, 464 to 478 flops | 16 own chains, 81 to 572 flops | 013, scan-shift |
| static IR drop | 0.75% partition, 2.25% top | 1.90% VDD, 1.92% VSS (pending) | not measured (pending) | 016, 018 |
| cells (synthesized) | 76,000 / 50,000 | 41,437 | 19,922 | 001, 010 |
| lanes, pass work | 2 to 5; L x pass_cycles <= 40,964 | L = 2, 2 x 20,480 = 40,960 | | sign-off bench |
| outline | rectangular, partitions in two rows of four | 143.64 x 122.04 um | 614.56 x 384.08 um, spine 130 um | 008, 017 |

## What is closed and what is open

Closed, and run by `make check` (26 steps, all passing in 52 minutes on a clean clone of commit
`ced7b70` with an empty home directory):
- The specification, interface and design review (`doc/`), and the reference model with its
  schedule check at 2 to 5 lanes and its convergence study (`model/`).
- The RTL of both levels and a self-checking testbench: 12 runs pass in the simulator, and the
  sign-off command's `lock`, `design`, `bench`, `coverage` (lines 98.9% and 100%, branches 96.5%
  and 99.2%) and `mutants` checks pass.
- The four-state reset check from X with every reset at its minimum length, on the RTL and on the
  synthesized top (runs/014), and the scan shift simulation through all 24 chains of the
  partition and all 208 chains of the top, each seen to fail on a broken chain.
- Both levels from synthesis through clock tree, routing and GDS, the partition's views for each
  corner, the early sign-off run on each placed design, the floorplan and scan target check, the
  routed slack and router DRC against `signoff/pending`, the own implementation checks, and the
  equivalence of each synthesized netlist with the RTL and of the placed partition with its
  netlist.

The whole sign-off run (outside continuous integration, part of `make signoff`) has run at both
levels. The partition passes 26 checks and fails `ir` (1.9% against its 0.75% share) and
`record` (runs/016). The top's run had not finished its `drc` check when these figures were
written; of the rest, it passes all but `electrical` and `slack` (on the pending list),
`power` and `ir`, which did not run on a workload at the specification's `pclk`, and `levels`,
which waits for the partition (runs/018).

Open, each with its figure in `signoff/pending`:
- Hold at the top in shift, and the hold-buffer share of the top. In shift the test clock drives
  all four of the top's trees, whose latencies differ by up to 500 ps, and hold is checked on
  every crossing. The fix is a tree built for both modes, which was tried once (runs/017).
- Flat hold at the top in func, on port paths whose reference register the sign-off command's SDC
  helper finds inside a partition on the flat design.
- Insertion delay at SS (767 ps against 650) and the shift match of the partition clock pins
  (51 ps against 30).
- The partition's static IR drop (1.9% against 0.75%) at its register file, and the top's power
  and IR drop, not yet measured on a workload at the specification's `pclk`.
- Slew on the top's `scan_en` net into the pass-through registers (0.351 ns against 0.32 ns).
- The sign-off bench holds three of the twelve runs, because the cycle-based simulator that the
  sign-off command uses runs the design at about 3,400 core cycles a second. All twelve run in
  the simulator regression (`make sim-regression`).

## Using the repository

You need the installed tools that `tools/README.rst` lists, the ASAP7 platform of the stock flow,
Python 3 with numpy, and the machine's `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make check` | the test command: everything that continuous integration runs, ending in `check: N passed, M failed` |
| `make signoff` | both levels to GDS, the sign-off command at each level and every own check |
| `make synth-chain_group`, `make place-chain_group`, `make final-chain_group` | synthesis, placement and the routed partition with its GDS, netlist, SPEF and SDC, into `build/` |
| `make views-chain_group` | the partition's LEF and one timing view for each of SS, TT and FF, for the top |
| `make synth-skimmer_cal`, `make place-skimmer_cal`, `make final-skimmer_cal` | the same for the top |
| `make scan-shift-chain_group`, `make scan-shift-skimmer_cal` | scan shift simulation through every chain |
| `make check-routed-chain_group`, `make check-routed-skimmer_cal` | routed slack in both modes and router DRC against the pending list |
| `make sim-regression` | the twelve bench runs in the simulator |
| `make sim-reset-x`, `make sim-reset-x-netlist` | the four-state reset check on the RTL and on the synthesized top |
| `make equivalence-chain_group`, `make equivalence-skimmer_cal` | netlists against the RTL |
| `make check-implementation` | flat timing at SS, TT and FF in both modes, clock insertion and skew, and the hold buffer and SLVT shares of the routed levels, into `build/checks/` (`check-flat-timing`, `check-clocks`, `check-hold-share`, `check-slvt-share` for one part, with `-chain_group` or `-skimmer_cal` for one level) |
| `signoff run signoff/chain_group.toml` | the sign-off command at one level (`--only`, `--early` for parts) |

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/common` holds the wrappers of SRAMs, clock gates, clock muxes and synchronizers |
| `macros/` | behavioural models of the four SRAM macros |
| `tb/`, `tests/cases/` | the testbench, its generated inputs and the run list |
| `model/` | the reference model (`python3 -m pytest model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplans, grids, scan, placement, clock tree, repair and routing scripts of both levels |
| `tools/` | everything that names a particular tool, with their versions |
| `signoff/` | the specification's limits, the configurations and the pending list |
| `scripts/` | the project's own checks |
| `doc/`, `runs/` | specification, interface, design review; run records |
