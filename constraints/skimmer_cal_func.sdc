# Skimmer-CAL top, functional mode

# Clocks
create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name smp_clk -period 2034.5 [get_ports smp_clk]
create_clock -name fb_clk -period 2034.5 [get_ports fb_clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 22.3 [get_clocks core_clk]
set_clock_uncertainty -setup 61.1 [get_clocks {smp_clk fb_clk}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [all_clocks]

# Select functional clocks and data
# The clock muxes pass the functional clocks and every scan mux takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the unused test clock low, since the clock muxes deselect it in this mode
set_case_analysis 0 [get_ports scan_clk]

# Drivers and loads
# The chip's timing view is written without the drivers, which would be counted into its arcs.
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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
# Flat timing names each clock's reference in port_reference(CLOCK), as the top's own run picks
# it, because the mean over the flat design takes in every partition register and would move
# the reference into a partition.
source /opt/signoff/sdc.tcl
proc port_clock {clock} {
  if {[info exists ::port_reference($clock)]} {
    return [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
  }
  return [at_mean_arrival $clock]
}

# Pass-through bus, smp_clk
set smp_outside [port_clock smp_clk]
set_input_delay {*}$smp_outside -max 915 [get_ports pt_in*]
set_input_delay {*}$smp_outside -min 0 [get_ports pt_in*]
set_output_delay {*}$smp_outside -max 915 [get_ports pt_out*]
set_output_delay {*}$smp_outside -min 0 [get_ports pt_out*]

# Feedback samples, fb_clk
set fb_outside [port_clock fb_clk]
set_input_delay {*}$fb_outside -max 815 [get_ports {fb_data* fb_valid}]
set_input_delay {*}$fb_outside -min 0 [get_ports {fb_data* fb_valid}]

# Coefficient port, core_clk
set core_outside [port_clock core_clk]
set_input_delay {*}$core_outside -max 370 [get_ports coef_ready]
set_input_delay {*}$core_outside -min 0 [get_ports coef_ready]
set_output_delay {*}$core_outside -max 370 [get_ports {coef_data* coef_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {coef_data* coef_valid}]

# APB, pclk
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set apb_outside [port_clock pclk]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Reset ports
# Each reset is asynchronous to its clock and enters a two-flop synchronizer, so its wire to the
# first stage is bounded by one period of that clock and has no hold check. The input delay only
# gives the path a start. The same bound covers core_rst_n's direct path to coef_valid, which the
# reset forces low at once.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock smp_clk 0 [get_ports smp_rst_n]
set_input_delay -clock fb_clk 0 [get_ports fb_rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 740.7 -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 2034.5 -from [get_ports {smp_rst_n fb_rst_n}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n fb_rst_n presetn}]

# Scan ports
set_input_delay -clock core_clk 0 [get_ports scan_in*]
set_output_delay -clock core_clk 0 [get_ports scan_out*]

# scan_en = 0 deselects them: scan_in reaches only scan inputs of flops and scan_out is driven only
# from chain ends, so neither carries a functional path. Only the paths on core_clk are cut. Those
# of the other clocks' chains are crossings and keep a bound.
set_false_path -from [get_ports scan_in*] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -to [get_ports scan_out*]

# Scan ports of the other clocks' chains
# They cross to core_clk at the ports and keep a bound, of one shift clock period, since they
# carry data only in shift.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*] -to [get_clocks {smp_clk fb_clk pclk}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks {smp_clk fb_clk pclk}] -to [get_ports scan_out*]

# Crossings between core_clk and smp_clk
# The capture start and done toggles, the captured sample number (held while the done toggle
# crosses) and the reset synchronizers cross here, so the wire is bounded by the core_clk period
# and hold is not checked.
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

# Crossings between core_clk and fb_clk
# The feedback FIFO's Gray pointers and the words they guard, the window level and the reset
# synchronizers cross here. One core_clk period keeps the pointer bits within one read cycle, and
# hold is not checked.
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks fb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks core_clk] -to [get_clocks fb_clk]
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fb_clk]

# Crossing from smp_clk to fb_clk
# The capture level enters one two-flop synchronizer in fb_clk, so its wire is bounded by one
# sample period and hold is not checked.
set_max_delay -ignore_clock_latency 2034.5 -from [get_clocks smp_clk] -to [get_clocks fb_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks fb_clk]

# Crossings between core_clk and pclk
# The APB request and acknowledge toggles, the interrupt level and the reset synchronizers cross
# here. The request and response words are held until acknowledged, so the core_clk period bounds
# every wire and hold is not checked.
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
