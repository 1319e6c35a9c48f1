# Release 1.2: release 1.1's ECO top, unchanged, on the partition's functional ECO
# (flow/chain_group_eco). The design names the sources that make copies from rtl/ and tb/
# with both of eco/'s patches. The top is 1.1's, so it is held against 1.0's routed top with
# 1.1's exceptions and targets (skimmer_cal_eco_frozen.toml).
include = ["signoff/skimmer_cal.limits.toml", "signoff/skimmer_cal_sources.toml", "signoff/skimmer_cal_common.toml",
  "signoff/skimmer_cal_modes.toml",
  "signoff/skimmer_cal_eco_frozen.toml"]
name = "skimmer_cal-1.2"
design = "designs/skimmer_cal_1_2.json"

[files]
synth = "build/skimmer_cal_eco/synth/skimmer_cal_eco.v"
def = "build/skimmer_cal_1_2/final/skimmer_cal_1_2.def"
gds = "build/skimmer_cal_1_2/final/skimmer_cal_1_2.gds"

# Hardened partition, release 1.2's from the run of its ECO
[[macro]]
name = "chain_group"
lef = "build/chain_group_eco/views/chain_group.lef"
gds = "build/chain_group_eco/final/chain_group_eco.gds"
lib = { slow = "build/chain_group_eco/views/chain_group_SS.lib", typical = "build/chain_group_eco/views/chain_group_TT.lib", fast = "build/chain_group_eco/views/chain_group_FF.lib" }
report = "build/signoff/chain_group-eco/report.json"

# The forced-fault wrapper stays in the project's own regression (make sim-regression-1.2):
# it forces signals inside the design, which a sign-off bench must not do, and the sign-off
# builds an extra bench again for coverage and on the flattened netlist of each mutant,
# where those signals do not exist.
