# chain_group, scan shift mode

# Clocks
# Both clock pins carry the top's scan_clk. The top's two trunks to a partition part at the
# scan_clk buffer at the spine centre and are matched within 30 ps, but about 245 ps of them
# is not common, and its 5% derates add up to 25 ps at SS that this level never sees. Each pin
# therefore gets a clock of its own with the same waveform, and the paths between the two get
# 55 ps more uncertainty in both directions, so that a hold check between the domains holds
# whichever pin is early.
create_clock -name scan_clk_core -period 10000 [get_ports core_clk]
create_clock -name scan_clk_smp -period 10000 [get_ports smp_clk]

set_clock_uncertainty -setup 300 [get_clocks {scan_clk_core scan_clk_smp}]
set_clock_uncertainty -hold 10 [get_clocks {scan_clk_core scan_clk_smp}]
set_clock_uncertainty -setup 355 -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_smp]
set_clock_uncertainty -setup 355 -from [get_clocks scan_clk_smp] -to [get_clocks scan_clk_core]
set_clock_uncertainty -hold 65 -from [get_clocks scan_clk_core] -to [get_clocks scan_clk_smp]
set_clock_uncertainty -hold 65 -from [get_clocks scan_clk_smp] -to [get_clocks scan_clk_core]

# Select the scan path
# Hold scan_en at 1 except where the layout flow asks for it free. A clock gate whose SE is held
# at 1 passes no edge in the timer, so the flow leaves scan_en free to keep gated registers timed.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs and the register file have a typical view only, so their own delays get 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Sample inputs, on the test clock at smp_clk
# The tester drives the resets on the test clock in this mode, so they are timed like data.
set smp_outside [at_mean_arrival scan_clk_smp]
set smp_inputs [get_ports {tap_data* tap_capture smp_rst}]
set_input_delay {*}$smp_outside -max 5000 $smp_inputs
set_input_delay {*}$smp_outside -min 0 $smp_inputs

# Core inputs and outputs, on the test clock at core_clk
set core_outside [at_mean_arrival scan_clk_core]
set core_inputs [get_ports {core_rst cmd_valid cmd_op* cmd_addr* cmd_data* err_valid err_data*
                            readback_req readback_bank readback_addr* scan_in*}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]

# Scan ports, on both test clocks
# Each chain holds the registers of one clock pin, which the layout flow picks, so every scan
# port is timed against both pins' test clocks.
set_input_delay {*}$smp_outside -max 5000 -add_delay [get_ports scan_in*]
set_input_delay {*}$smp_outside -min 0 -add_delay [get_ports scan_in*]
set_output_delay {*}$smp_outside -max 5000 -add_delay [get_ports scan_out*]
set_output_delay {*}$smp_outside -min 0 -add_delay [get_ports scan_out*]
