# Release 1.1: the functional ECO of release 1.0's routed top (flow/skimmer_cal_eco). The
# design names the patched sources that make copies from rtl/ and tb/ with eco/'s patch.
include = ["signoff/skimmer_cal.limits.toml", "signoff/skimmer_cal_sources.toml", "signoff/skimmer_cal_common.toml",
  "signoff/skimmer_cal_modes.toml",
  "signoff/skimmer_cal_eco_frozen.toml"]
name = "skimmer_cal-eco"
design = "designs/skimmer_cal_eco.json"

[files]
synth = "build/skimmer_cal_eco/synth/skimmer_cal_eco.v"
def = "build/skimmer_cal_eco/final/skimmer_cal_eco.def"
gds = "build/skimmer_cal_eco/final/skimmer_cal_eco.gds"

# Hardened partition, release 1.0's from its own run
[[macro]]
name = "chain_group"
lef = "build/chain_group/views/chain_group.lef"
gds = "build/chain_group/final/chain_group.gds"
lib = { slow = "build/chain_group/views/chain_group_SS.lib", typical = "build/chain_group/views/chain_group_TT.lib", fast = "build/chain_group/views/chain_group_FF.lib" }
report = "build/signoff/chain_group/report.json"
