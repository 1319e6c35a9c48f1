# Settings of the top that every release shares: release 1.0's layout (skimmer_cal.toml),
# release 1.1's functional ECO of it (skimmer_cal_eco.toml), release 1.2's top on the
# partition's ECO (skimmer_cal_1_2.toml) and release 1.3's ECO of the top on that partition
# (skimmer_cal_1_3.toml). Each names its own partition views and its modes' constraints.
patience = 4

# The workload for power runs pclk at the specification's 100 MHz; the bench's runs load the
# APB registers at a 1 ns pclk only to shorten the simulation.
power.workload = "+test=workload +seed=1"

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

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle", "u_capture_control.capture_level", "u_capture_control.done_toggle", "u_feedback_capture.u_fifo.read_gray", "u_feedback_capture.u_fifo.write_gray", "u_feedback_capture.window_active", "u_registers.ack_toggle", "u_registers.interrupt", "u_sequencer.start_toggle"]
reason = "toggles, levels and Gray pointers, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n", "fb_rst_n", "presetn"]
to = ["u_reset_control.u_core_rst_sync.first_stage", "u_reset_control.u_smp_rst_sync.first_stage", "u_reset_control.u_fb_rst_sync.first_stage", "u_reset_control.u_apb_rst_sync.first_stage"]
reason = "the asynchronous reset ports, each into the synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from = ["u_feedback_capture.u_fifo.write_reset_held", "u_reset_control.core_rst", "u_reset_control.u_apb_rst_sync.second_stage", "u_reset_control.u_core_rst_sync.second_stage", "u_reset_control.u_fb_rst_sync.second_stage", "u_reset_control.u_smp_rst_sync.second_stage"]
reason = "each domain's synchronized reset clears the other side of its FIFOs and handshakes through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_word", "u_apb_bridge.request_data"]
to = ["u_registers.write", "u_registers.word", "u_registers.data"]
reason = "APB request held in pclk and taken in core_clk once the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data", "u_registers.response_error"]
to = ["u_apb_bridge.read_q", "u_apb_bridge.error_q"]
reason = "APB response held in core_clk and taken in pclk once the synchronized acknowledge toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_capture_control.tx_position"]
to = ["u_sequencer.tx_position_core"]
reason = "transmit stamp held in smp_clk and taken in core_clk once the synchronized done toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_feedback_capture.window_position"]
to = ["u_feedback_capture.fb_position"]
reason = "feedback stamp held in fb_clk until the next window and taken in core_clk when the window's first word leaves the FIFO (word_loaded and fifo_word[33]), qualified by the FIFO's write pointer, which is written on the same fb_clk edge as the stamp"

[[crossing]]
scheme = "qualified"
from = ["u_feedback_capture.u_fifo.g_entry[*].entry_data"]
to = ["u_feedback_capture.fifo_word"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["scan_in", "*"]
to = ["u_group*.scan_in", "scan_out"]
modes = ["func"]
reason = "scan ports and chain ends of the chains on other clocks than core_clk; they carry data only in shift, where one test clock drives every register"

# Inputs that reach nothing
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "APB addresses are word addresses, so paddr[1:0] are ignored, and no register has bits 31:24, so synthesis removes the request bits that hold them"
