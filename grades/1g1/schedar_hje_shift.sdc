# Schedar-HJE scan shift mode, 1.1 GHz grade: as at 1.0 GHz but for the crossing bounds of one 909 ps core_clk period

# Define the clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold the scan enable
# Hold scan_en high so that every chain shifts. The tester drives both clock ports at 100 MHz.
set_case_analysis 1 [get_ports scan_en]

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Read the grade
if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} {
    set grade_sdc $::env(GRADE_SDC)
} else {
    set grade_sdc [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] build constraints grade.sdc]
}
if {![file exists $grade_sdc]} {
    error "$grade_sdc is missing: run make constraints"
}
source $grade_sdc

# Count port budgets from the mean clock arrival
# Every port takes 40% of the shift period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival hclk]

# Constrain the stream inputs and core reset
set core_inputs [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tkeep[*] m_axis_tready core_rst_n}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# Constrain the stream outputs
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tlast m_axis_tdata[*] m_axis_tkeep[*]}]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Constrain the AHB-Lite register file
set host_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*] hresetn}]
set_input_delay {*}$host_outside -max 4000 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs

set host_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$host_outside -max 4000 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# Constrain the scan ports
# Chains 0 to 14 shift on core_clk and chain 15 on hclk. scan_en reaches both domains, so it is
# timed against both clocks.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$host_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$host_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$host_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$host_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[15]}]

# Bound the crossings from core_clk to hclk
# No chain crosses a domain, so only the functional crossings join the clocks here. Their bound stays at one
# core_clk period, as in the functional mode, because it bounds the same wires.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The two tester clocks keep no agreed phase at the block, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Bound the crossings from hclk to core_clk
# The same functional crossings in the other direction, under the same bound.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The two tester clocks keep no agreed phase at the block, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Bound the register file reset into the core's synchronizer
# hresetn reaches core_clk only at its two-stage synchronizer. Its input delay already holds the 4 ns that
# the tester takes, so the bound is that budget plus one functional core_clk period inside the block.
set_max_delay 4909 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]
