# Release 1.1's ECO of release 1.0's routed top: what it keeps and its targets. Release 1.1
# (skimmer_cal_eco.toml) and release 1.2 (skimmer_cal_1_2.toml), whose top is 1.1's, both
# compare their top with 1.0's routed top against these.

# What the ECO keeps from 1.0's routed top
[frozen]
start = "build/skimmer_cal/final/skimmer_cal.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
# The ECO adds two registers to the tree (clock_tree) and sweeps 62 gates of 1.0 that the
# patched cones no longer use (placement); flow/skimmer_cal_eco reports them in eco.txt.
except = ["u_registers.irq_enable[6]$_SDFFE_PP0P_", "u_registers.irq_status[6]$_SDFF_PP0_",
  "_23703_", "_23714_", "_23719_", "_23723_", "_23724_", "_23726_", "_23730_", "_23745_",
  "_23752_", "_23753_", "_23754_", "_23755_", "_23756_", "_23757_", "_23758_", "_23759_",
  "_23760_", "_23761_", "_23762_", "_23763_", "_23764_", "_23765_", "_23766_", "_23767_",
  "_23768_", "_23769_", "_23771_", "_23772_", "_23773_", "_23774_", "_23775_", "_23776_",
  "_23807_", "_23808_", "_23810_", "_23811_", "_23812_", "_23813_", "_23814_", "_23815_",
  "_23816_", "_29153_", "_29154_", "_29155_", "_29245_", "_29246_", "_29247_", "_29274_",
  "_29275_", "_29276_", "_29277_", "_29278_", "_29394_", "_29395_", "_29398_", "_29399_",
  "_29412_", "_29413_", "_29414_", "_29415_", "_29416_", "_29421_"]
reason = "IRQ_STATUS and IRQ_ENABLE gain bit 6, so two registers join the core_clk tree; the gates swept are those of 1.0 that computed the changed cones only"

# Targets of the ECO, set from the patch's synthesized size: 83 cells in the changed cones and
# 73 cells of 1.0's netlist that only those cones use (build/skimmer_cal_eco/patch/patch.json).
# 1.0's routed top holds 2.38 cells for each synthesized one (45,618 for 19,176), so the
# repairs may add as many for each: at most 198 added and 174 removed. No cell of 1.0 may move.
# A net is routed again for each pin of a new cell and of the cells beside it, about 12 for
# each added cell, so at most 2,376.
[[goal]]
figure = "cells_added"
max = 198

[[goal]]
figure = "cells_removed"
max = 174

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2376
