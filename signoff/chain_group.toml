include = ["signoff/chain_group.limits.toml", "signoff/chain_group_common.toml"]
design = "designs/chain_group.json"

[files]
synth = "build/chain_group/synth/chain_group.v"
def = "build/chain_group/final/chain_group.def"
gds = "build/chain_group/final/chain_group.gds"

# The partition's own bench, which drives chain_group alone through its ports
[[extra_bench]]
top = "chain_group_tb"
files = ["tb/chain_group_tb.sv"]
plusargs = ["+test=guards +seed=1", "+test=abort +seed=2", "+test=abort_end +seed=3", "+test=abort_errors +seed=6", "+test=fault +seed=4"]
