# The second file holds the IR check's supply sources (power.sources): each bump as points on
# its rail's M9 straps under its 16 um pad. flow/skimmer_cal/ir_sources.py writes it from the
# floorplan (make ir-sources-skimmer_cal). The third holds what release 1.1 shares.
include = ["signoff/skimmer_cal.limits.toml", "signoff/skimmer_cal_sources.toml", "signoff/skimmer_cal_common.toml",
  "signoff/skimmer_cal_modes.toml"]
design = "designs/skimmer_cal.json"

[files]
synth = "build/skimmer_cal/synth/skimmer_cal.v"
def = "build/skimmer_cal/final/skimmer_cal.def"
gds = "build/skimmer_cal/final/skimmer_cal.gds"

# Hardened partition, release 1.0's from its own run
[[macro]]
name = "chain_group"
lef = "build/chain_group/views/chain_group.lef"
gds = "build/chain_group/final/chain_group.gds"
lib = { slow = "build/chain_group/views/chain_group_SS.lib", typical = "build/chain_group/views/chain_group_TT.lib", fast = "build/chain_group/views/chain_group_FF.lib" }
report = "build/signoff/chain_group/report.json"
