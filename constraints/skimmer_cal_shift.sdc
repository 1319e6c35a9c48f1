# Skimmer-CAL top, scan shift mode

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Select the test clock and the scan path
# The clock muxes pass scan_clk to every domain, partitions included.
set_case_analysis 1 [get_ports test_mode]

# Hold the functional clocks low, since the clock muxes deselect them in this mode
set_case_analysis 0 [get_ports {core_clk smp_clk fb_clk pclk}]

# Shift through every chain
# A clock gate whose SE is held at 1 passes no edge in the layout flow's timer. The flow therefore
# repairs by the functional SDC, and sign-off times the gated registers in this mode.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The feedback SRAMs have a typical view only, so their own delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# Port budgets count from the mean clock arrival at the port registers
# Flat timing names the reference in port_reference(scan_clk), as the top's own run picks it,
# because the mean over the flat design takes in every partition register.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference(scan_clk)]} {
  set test_outside [list -clock scan_clk -reference_pin [get_pins $::port_reference(scan_clk)]]
} else {
  set test_outside [at_mean_arrival scan_clk]
}

# Data and reset inputs
# The tester drives the resets on scan_clk in this mode, so they are timed like data.
set shift_inputs [get_ports {pt_in* fb_data* fb_valid coef_ready paddr* psel penable pwrite pwdata* scan_in*
                             core_rst_n smp_rst_n fb_rst_n presetn}]
set_input_delay {*}$test_outside -max 5000 $shift_inputs
set_input_delay {*}$test_outside -min 0 $shift_inputs

# Outputs
set_output_delay {*}$test_outside -max 5000 [all_outputs]
set_output_delay {*}$test_outside -min 0 [all_outputs]

# Resets to outputs
# The APB and coefficient outputs are gated by their reset pins, so a reset reaches an output
# through logic alone, and the two 5 ns port budgets fill the whole period. The tester holds
# every reset still while it shifts, so these paths get two shift clock periods.
set_max_delay 20000 -from [get_ports {core_rst_n smp_rst_n fb_rst_n presetn}] -to [all_outputs]
