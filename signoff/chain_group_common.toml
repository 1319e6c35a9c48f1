# Settings of the partition that both releases share: release 1.0's layout (chain_group.toml)
# and release 1.2's functional ECO of it (chain_group_eco.toml)
patience = 2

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

# Port budgets of the partition, derived from the top's registers at its pins
# (constraints/chain_group_func.sdc gives the derivation)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["tap_data*", "tap_capture", "smp_rst"]
modes = ["func"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = ["core_rst", "cmd_*", "err_*", "readback_req", "readback_bank", "readback_addr*", "scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.22]

[[timing.port]]
name = ["psum_*", "readback_valid", "readback_data*", "status_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# the top's feedback SRAM, which the partition's bench instantiates around it
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# Clock-domain crossings between core_clk and smp_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.read_gray", "u_sample_fifo.write_gray"]
reason = "Gray-coded pointers of the sample FIFO, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["core_reset", "u_sample_fifo.write_reset_held"]
reason = "each side's reset clears the other side of the sample FIFO through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.g_entry[*].entry_data"]
to = ["u_capture_buffer.data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan chain ends of the smp_clk chains; scan_out carries data only in shift, where both clock pins carry the test clock"
