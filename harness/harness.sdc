# Schedar-HJE flat harness

set harness_mode $::env(HARNESS_MODE)
if {$harness_mode ni {func shift}} {
    error "harness.sdc: HARNESS_MODE must be func or shift, not '$harness_mode'"
}
set_units -time ps -capacitance fF

# Define the clocks
# The periods and uncertainties are the block's own, in each mode. HARNESS_CORE_PERIOD_PS gives a grade's
# functional core_clk period, 1000 ps unless set.
if {[info exists ::env(HARNESS_CORE_PERIOD_PS)] && $::env(HARNESS_CORE_PERIOD_PS) ne ""} {
    set core_func_period $::env(HARNESS_CORE_PERIOD_PS)
} else {
    set core_func_period 1000
}
set core_period [expr {$harness_mode eq "func" ? $core_func_period : 10000}]
set host_period [expr {$harness_mode eq "func" ? 2500 : 10000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name hclk -period $host_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Drive the clock roots
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk hclk}]

# Hold the scan enable
# The case is set on the register that drives each engine's scan_en, since a constant on a hierarchical pin
# would not reach the leaf cells.
set scan_en_pins [get_pins -quiet launch_e*_scan_en/QN]
if {![llength $scan_en_pins]} {
    error "harness.sdc: no scan_en register"
}
# QN drives one delay cell, so QN 1 gives scan_en 1 at the engine.
set_case_analysis [expr {$harness_mode eq "func" ? 0 : 1}] $scan_en_pins

# Read the grade
if {![info exists ::env(GRADE_SDC)] || ![file exists $::env(GRADE_SDC)]} {
    error "harness.sdc: GRADE_SDC names no file"
}
source $::env(GRADE_SDC)

# Bound the crossings between the clocks
# Inside each engine these are the block's own bounds and false hold paths. The top has no crossing.
set crossing_bound $core_func_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Bound the register file reset into the core's synchronizer
# The host register that drives hresetn starts this path, so the bound holds the 1.25 ns (func) or 4 ns (shift)
# host budget of the block's constraints as well as the functional core_clk period inside the engine.
set reset_bound [expr {($harness_mode eq "func" ? 1250 : 4000) + $core_func_period}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_cells launch_e*_hresetn] -to [get_clocks core_clk]

# Time the clock trees
set_propagated_clock [all_clocks]
