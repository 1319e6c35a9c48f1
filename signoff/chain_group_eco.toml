# Release 1.2: the functional ECO of release 1.0's routed partition (flow/chain_group_eco). The
# design names the patched sources that make copies from rtl/ and tb/ with eco/'s patches.
include = ["signoff/chain_group.limits.toml", "signoff/chain_group_common.toml"]
name = "chain_group-eco"
design = "designs/chain_group_eco.json"

[files]
synth = "build/chain_group_eco/synth/chain_group_eco.v"
def = "build/chain_group_eco/final/chain_group_eco.def"
gds = "build/chain_group_eco/final/chain_group_eco.gds"

# The partition's own bench, with the run of the fixed rule
[[extra_bench]]
top = "chain_group_tb"
files = ["build/release_1_2/src/tb/chain_group_tb.sv"]
plusargs = ["+test=guards +seed=1", "+test=abort +seed=2", "+test=abort_end +seed=3", "+test=abort_errors +seed=6", "+test=fault +seed=4",
  "+test=idle_errors +seed=5", "+test=abort_pass_errors +seed=7"]

# What the ECO keeps from 1.0's routed partition
# The change adds no register, so the clock tree is kept whole. The cells listed are the
# 176 gates of 1.0 that only the changed cones used (the error queue's write enables and
# its count), which the ECO sweeps; flow/chain_group_eco reports them in eco.txt.
[frozen]
start = "build/chain_group/final/chain_group.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["_70898_", "_70901_", "_70902_", "_70903_", "_70904_", "_70905_", "_70906_", "_70907_",
  "_70908_", "_70909_", "_70910_", "_70911_", "_70912_", "_70913_", "_70914_", "_70915_",
  "_70916_", "_70917_", "_70918_", "_70919_", "_70920_", "_70921_", "_70922_", "_70923_",
  "_70924_", "_70925_", "_70926_", "_70927_", "_70928_", "_70929_", "_70930_", "_70931_",
  "_70932_", "_70933_", "_70934_", "_70935_", "_70936_", "_70937_", "_70938_", "_70941_",
  "_70942_", "_70943_", "_70944_", "_70945_", "_70946_", "_70947_", "_70948_", "_70949_",
  "_70950_", "_70951_", "_70952_", "_70953_", "_70954_", "_70955_", "_70956_", "_70957_",
  "_70958_", "_70959_", "_70960_", "_70961_", "_70962_", "_70963_", "_70964_", "_70965_",
  "_70966_", "_70967_", "_70968_", "_70969_", "_70970_", "_70971_", "_70972_", "_70973_",
  "_70974_", "_70975_", "_70976_", "_70977_", "_70978_", "_70979_", "_70980_", "_70981_",
  "_70982_", "_70983_", "_70984_", "_70985_", "_70986_", "_70987_", "_70988_", "_70989_",
  "_70990_", "_70991_", "_70992_", "_70993_", "_70994_", "_70995_", "_70996_", "_70997_",
  "_70998_", "_70999_", "_71000_", "_71001_", "_71002_", "_71003_", "_71004_", "_71005_",
  "_71006_", "_71007_", "_71008_", "_71009_", "_71010_", "_71011_", "_71012_", "_71013_",
  "_71014_", "_71015_", "_71016_", "_71017_", "_71018_", "_71019_", "_71020_", "_71021_",
  "_71022_", "_71023_", "_71024_", "_71025_", "_71026_", "_71027_", "_71028_", "_71029_",
  "_71030_", "_71031_", "_71032_", "_71033_", "_71034_", "_71035_", "_71036_", "_71037_",
  "_71038_", "_71039_", "_71040_", "_71041_", "_71042_", "_71043_", "_71044_", "_71045_",
  "_71046_", "_71047_", "_71048_", "_71049_", "_71050_", "_71051_", "_71052_", "_73299_",
  "_73300_", "_73301_", "_73302_", "_73303_", "_73304_", "_73305_", "_73306_", "_73307_",
  "_73308_", "_73493_", "_73496_", "rebuffer2616", "rebuffer2863", "rebuffer2864", "rebuffer2865",
  "rebuffer2866", "rebuffer2867", "rebuffer4114", "rebuffer4612", "rebuffer4657", "rebuffer4937",
  "remap5846", "remap7967", "remap7968"]
reason = "the error queue takes a word only while a pass runs, so the gates of 1.0 that computed its write enables, count and entries from err_valid alone are swept"

# Targets of the ECO, set from the patch's synthesized size: 173 cells in the changed cones and
# 171 cells of 1.0's netlist that only those cones use (build/chain_group_eco/patch/patch.json).
# 1.0's routed partition holds 1.21 cells for each synthesized one (50,145 for 41,435), so at
# most 207 cells may be removed. The repairs may add about one buffer for each new cell, as
# the top's ECO of release 1.1 did (74 for 83), so at most 346 may be added. No cell of 1.0
# may move. A net is routed again for each pin of a new cell and of the cells beside it, about
# 12 for each added cell, so at most 4,152.
[[goal]]
figure = "cells_added"
max = 346

[[goal]]
figure = "cells_removed"
max = 207

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4152
