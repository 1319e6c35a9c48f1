# Release 1.3: the functional ECO of release 1.0's routed top (flow/skimmer_cal_1_3) on release
# 1.2's partition. The design names the sources that make copies from rtl/, tb/ and
# constraints/ with eco/'s three patches; the shift mode reads the copy's constraints, which
# leave scan_en free only where the layout flow asks for it.
# What the ECO keeps from 1.0's routed top is in skimmer_cal_1_3_frozen.toml, which
# make frozen-skimmer_cal_1_3 writes from the ECO's reports.
include = ["signoff/skimmer_cal.limits.toml", "signoff/skimmer_cal_sources.toml", "signoff/skimmer_cal_common.toml",
  "signoff/skimmer_cal_1_3_frozen.toml"]
name = "skimmer_cal-1.3"
design = "designs/skimmer_cal_1_3.json"

[files]
synth = "build/skimmer_cal_1_3/synth/skimmer_cal_1_3.v"
def = "build/skimmer_cal_1_3/final/skimmer_cal_1_3.def"
gds = "build/skimmer_cal_1_3/final/skimmer_cal_1_3.gds"

[[mode]]
name = "func"
sdc = ["build/release_1_3/src/constraints/skimmer_cal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/release_1_3/src/constraints/skimmer_cal_shift.sdc"]

# Hardened partition, release 1.2's from the run of its ECO
[[macro]]
name = "chain_group"
lef = "build/chain_group_eco/views/chain_group.lef"
gds = "build/chain_group_eco/final/chain_group_eco.gds"
lib = { slow = "build/chain_group_eco/views/chain_group_SS.lib", typical = "build/chain_group_eco/views/chain_group_TT.lib", fast = "build/chain_group_eco/views/chain_group_FF.lib" }
report = "build/signoff/chain_group-eco/report.json"

# The forced-fault wrapper stays in the project's own regression (make sim-regression-1.3): it
# forces signals inside the design, which a sign-off bench must not do.

# Targets of the ECO, set from the patch's synthesized size before the first layout run: 514
# cells in the changed cones and 635 cells of 1.0's netlist that only those cones use
# (build/skimmer_cal_1_3/patch/patch.json), with 1.1's changes included. 1.0's routed top holds
# 2.38 cells for each synthesized one (45,618 for 19,176), so the repairs may add as many for
# each: 1,223 added and 1,511 removed. The 33 response registers whose reset changed form keep
# their cells under new names, which the comparison counts as 33 removed and 33 added, so at
# most 1,256 added and 1,544 removed. No cell of 1.0 may move. A net is routed again for each pin
# of a new cell and of the cells beside it, about 12 for each added cell, so at most 15,072.
[[goal]]
figure = "cells_added"
max = 1256

[[goal]]
figure = "cells_removed"
max = 1544

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15072
