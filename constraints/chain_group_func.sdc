# chain_group, functional mode

# Clocks
create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name smp_clk -period 2034.5 [get_ports smp_clk]

set_clock_uncertainty -setup 22.3 [get_clocks core_clk]
set_clock_uncertainty -setup 61.1 [get_clocks smp_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Select the functional data path
# scan_en = 0 deselects every scan input, and the clock gates' test enables with them.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The partition's timing views are written without the driver, because a driver on the clock
# port would be counted into every arc of the view.
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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

# Sample inputs, smp_clk
# tap_data comes from the top's R1 register at the west end of the spine, and tap_capture and
# smp_rst from pipelines of equal depth beside it. The farthest partition pins lie about 440 um
# away: 60 ps clock to output, about 260 ps of repeated wire and 120 ps of skew between the
# trees come to 440 ps, rounded up to 500 ps. That leaves 2034.5 - 61.1 - 500 = 1473 ps inside.
set smp_outside [at_mean_arrival smp_clk]
set smp_inputs [get_ports {tap_data* tap_capture smp_rst}]
set_input_delay {*}$smp_outside -max 500 $smp_inputs
set_input_delay {*}$smp_outside -min 20 $smp_inputs

# Command, error and readback inputs, core_clk
# These come from the top's output registers, which sit at the partition pins: 60 ps clock to
# output at SS, 40 ps for a port buffer and a few um of wire, and 120 ps of skew between the
# trees give 220 ps. Every such input is registered at once, so 740.7 - 22.3 - 220 = 498 ps
# remain for the pin wire and the input register. The minimum is the top register's clock to
# output at the fast corner.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst cmd_valid cmd_op* cmd_addr* cmd_data* err_valid err_data*
                            readback_req readback_bank readback_addr*}]
set_input_delay {*}$core_outside -max 220 $core_inputs
set_input_delay {*}$core_outside -min 20 $core_inputs

# Partial sum, readback and status outputs, core_clk
# These leave from output registers at the pins and cross the spine hop of up to 260 um to the
# top's input registers at the spine centre. Two repeaters and the wire on M4 or M6 take about
# 150 ps, the capture register's setup 30 ps, and the skew between the trees 120 ps, so the top
# gets 300 ps and the partition keeps 740.7 - 22.3 - 300 = 418 ps for clock to output and the
# pin wire.
set core_outputs [get_ports {psum_valid psum_data* readback_valid readback_data* status_*}]
set_output_delay {*}$core_outside -max 300 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Scan ports, against core_clk
# scan_in reaches only scan inputs, which the case analysis deselects, and scan_out is driven by
# chain ends, which sit anywhere in the partition. Both get the budgets of the core ports, and
# chain ends on smp_clk count as crossings below.
set_input_delay {*}$core_outside -max 220 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 20 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 300 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Crossings between core_clk and smp_clk
# Only the sample FIFO (Gray pointers into two-flop synchronizers, storage read one pointer
# update later) and the reset and status synchronizers cross here. One core_clk period keeps
# the pointer bits within one read cycle, and hold is not checked across.
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 740.7 -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
