# Schedar-HJE functional mode, 1.1 GHz grade: core_clk at 909 ps, the rest as at 1.0 GHz

# Define the clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold the scan enable
# The layout's own sessions set SCAN_EN_FREE to 1 and leave scan_en free, so that shift paths get hold repair too.
if {![info exists ::env(SCAN_EN_FREE)] || $::env(SCAN_EN_FREE) != 1} {
    # Hold scan_en low so that every register captures its functional input.
    set_case_analysis 0 [get_ports scan_en]
}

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
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival hclk]

# Constrain the stream inputs and core reset
# The streams, core_rst_n and the core_clk scan ports keep 40% of the 909 ps period, 363.6 ps, as 400 ps was
# 40% of 1 ns.
set core_inputs [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tkeep[*] m_axis_tready core_rst_n}]
set_input_delay {*}$core_outside -max 363.6 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

# Constrain the stream outputs
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tlast m_axis_tdata[*] m_axis_tkeep[*]}]
set_output_delay {*}$core_outside -max 363.6 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Constrain the AHB-Lite register file
set host_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*] hresetn}]
set_input_delay {*}$host_outside -max 1250 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs

set host_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$host_outside -max 1250 $host_outputs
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
set_input_delay {*}$core_outside -max 363.6 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 363.6 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$host_outside -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$host_outside -max 1000 -add_delay [get_ports scan_en]
set_input_delay {*}$host_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$host_outside -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[15]}]

# Bound the crossings from core_clk to hclk
# Status words, the acknowledge and the core-in-reset level reach hclk through two-stage synchronizers, or as words
# held stable through the handshake. One core_clk period bounds them, so that the bits of a word land within
# one cycle of either clock.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The two clocks keep no fixed phase, so a hold check between them has no meaning. The bound above stays.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Bound the crossings from hclk to core_clk
# The control word and the request reach core_clk through two-stage synchronizers, or held stable through the
# handshake. One core_clk period bounds them, for the same reason as the other way.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The two clocks keep no fixed phase, so a hold check between them has no meaning. The bound above stays.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Bound the register file reset into the core's synchronizer
# hresetn reaches core_clk only at its two-stage synchronizer. Its input delay already holds the 1.25 ns that
# the host side takes, so the bound is that budget plus one core_clk period (909 ps) for the wire inside the block.
set_max_delay 2159 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]
