# Skimmer-CAL

Skimmer-CAL is a live-traffic array calibrator for a 64-chain massive-MIMO transmitter. It
identifies each chain's response (8 complex taps) blindly, from the coupled sum that the
observation receiver returns, by block LMS over 16-sample blocks with the gradient decorrelated
across chains. It is built in ASAP7 at 1.35 GHz as a top level, `skimmer_cal`, holding eight copies
of one hardened partition, `chain_group`, with 34 SRAMs. The 2,048-bit DFE pipeline passes through
the block with exactly two `smp_clk` cycles of latency.

<img src="doc/images/skimmer_cal_placed.png" alt="Placed top level: eight partitions either side of the spine" width="480">

**Status: not signed off.** Both levels are synthesized and placed at full size at the
specification's clocks. The clock trees, routing, GDS and the whole sign-off run are still open
(see below).

## Targets and results

Figures come from the runs recorded in `runs/` and were reproduced by `make check` on commit `88f8d56`.
Timing is at SS 0.63 V 100 C with 5% derates and the 3% setup uncertainty, after placement with
ideal clocks. SRAM figures rest on the abstract, typical-only SRAM models and are estimates.

| target | limit | chain_group | skimmer_cal | run |
|---|---|---|---|---|
| core_clk setup (740.7 ps) | slack >= 0 | +22.6 ps placed | -27.5 ps placed (open, listed as pending) | runs/003, runs/013 |
| smp_clk, fb_clk, pclk setup | slack >= 0 | met (smp_clk +1,037 ps) | +507, +1,053, +4,093 ps | runs/003, runs/010 |
| hold at SS, TT, FF, both modes | slack >= 0 | not run | not run | |
| hold buffers and delay cells | < 7% of cell area | not run | not run | |
| insertion delay, skew | 650 ps; 120 ps block, 60 ps partition | not run | not run | |
| SLVT share | <= 28% of cells | 8.7% placed | 0.7% placed | runs/003, runs/010 |
| global route overflow | none | 2 (after placement) | 18 (130 um spine) | runs/003, runs/008 |
| partition utilization at start | 62% | 62.2% of the area left by macros and halos | | runs/003 |
| top channels | <= 12 um | | 5.0 to 8.4 um | runs/008 |
| scan chain length | <= 600 flops | 24 chains, 464 to 478 flops | 16 own chains, 81 to 572 flops | runs/006, runs/013 |
| static IR drop | 0.75% partition, 2.25% top | not run | not run | |
| cells (synthesized) | 76,000 / 50,000 (x1.5 for sign-off) | 42,370 | 19,922 | runs/001, runs/010 |
| lanes, pass work | 2 to 5; L x pass_cycles <= 40,964 | L = 2, 2 x 20,480 = 40,960 | | sign-off bench |
| routing layers | M1-M6 / M1-M7, M8-M9 power | M6 | M7, grid to M9 | runs/003, runs/008 |

## What is closed and what is open

Closed, and run by `make check`:
- The specification, interface and design review (`doc/`), and the reference model with its
  schedule check at 2 to 5 lanes and its convergence study (`model/`).
- The RTL of both levels and a self-checking testbench: 12 runs pass in the simulator, and the
  sign-off command's `lock`, `design` and `bench` checks pass at both levels, and its `mutants`
  check at the top (26 of 30 and 15 of 20 caught).
- Synthesis and placement of both levels at full size, the sign-off command's early run on each
  placed design, the floorplan and scan target check, and the equivalence of each synthesized
  netlist with the RTL and of the placed partition with its netlist.

Open, each with its figure in `signoff/pending` where a check measures it:
- Coverage, which the sign-off command measures from RTL freeze on.
- Clock trees, hold closure, detailed routing, GDS, views of the partition per corner, IR drop,
  flat timing across the hierarchy, and the whole sign-off run at both levels.
- The top's worst placed setup path (-27.5 ps), from a partition's output into the top's input
  registers, which rests on the partition's timing view from before its clock tree.
- A scan shift simulation through every chain and the four-state reset simulation.
- The sign-off bench holds three of the twelve runs, because the cycle-based simulator that the
  sign-off command uses runs the design at about 3,400 core cycles a second. All twelve run in
  the simulator regression (`make sim-regression`).

## Using the repository

You need the installed tools that `tools/README.rst` lists, the ASAP7 platform of the stock flow,
Python 3 with numpy, and the machine's `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make check` | the test command: everything that continuous integration runs, ending in `check: N passed, M failed` |
| `make synth-chain_group`, `make place-chain_group` | synthesis and placement of the partition, into `build/` |
| `make abstract-chain_group` | the partition's LEF and timing view for the top |
| `make synth-skimmer_cal`, `make place-skimmer_cal` | the same for the top |
| `make sim-regression` | the twelve bench runs in the simulator |
| `make equivalence-chain_group`, `make equivalence-skimmer_cal` | netlists against the RTL |
| `signoff run signoff/chain_group.toml` | the sign-off command at one level (`--only`, `--early` for parts) |

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/common` holds the wrappers of SRAMs, clock gates, clock muxes and synchronizers |
| `macros/` | behavioural models of the four SRAM macros |
| `tb/`, `tests/cases/` | the testbench, its generated inputs and the run list |
| `model/` | the reference model (`python3 -m pytest model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplans, grids, scan and placement scripts of both levels |
| `tools/` | everything that names a particular tool, with their versions |
| `signoff/` | the specification's limits, the configurations and the pending list |
| `scripts/` | the project's own checks |
| `doc/`, `runs/` | specification, interface, design review; run records |
