include = "signoff/chain_group.limits.toml"
design = "designs/chain_group.json"
patience = 2

[files]
synth = "build/chain_group/synth/chain_group.v"
def = "build/chain_group/final/chain_group.def"
gds = "build/chain_group/final/chain_group.gds"

[[mode]]
name = "func"
sdc = ["constraints/chain_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chain_group_shift.sdc"]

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties the outputs low"
