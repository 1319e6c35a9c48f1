include = "signoff/skimmer_cal.limits.toml"
design = "designs/skimmer_cal.json"
patience = 4

[files]
synth = "build/skimmer_cal/synth/skimmer_cal.v"
def = "build/skimmer_cal/final/skimmer_cal.def"
gds = "build/skimmer_cal/final/skimmer_cal.gds"

[[mode]]
name = "func"
sdc = ["constraints/skimmer_cal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skimmer_cal_shift.sdc"]

# hardened partition, from its own run
[[macro]]
name = "chain_group"
lef = "build/chain_group/views/chain_group.lef"
gds = "build/chain_group/final/chain_group.gds"
lib = { slow = "build/chain_group/views/chain_group_SS.lib", typical = "build/chain_group/views/chain_group_TT.lib", fast = "build/chain_group/views/chain_group_FF.lib" }
report = "build/signoff/chain_group/report.json"

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties the outputs low"
