# Routing of schedar_hje

source [file join [file dirname [info script]] settings.tcl]
set route_stage [setting_from_env ROUTE_STAGE detail]
set layout_corners {slow SS fast FF}
set start_db $layout_dir/3_cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
foreach report [glob -nocomplain $report_dir/groute_* $report_dir/route_*] {
  file delete $report
}

# Keep signals below M8 and clock trunks on the grade's layers
source $clock_layers_file
set_routing_layers -signal $signal_layers -clock $clock_trunk_bottom-$clock_trunk_top
set_wire_rc -clock -layer $clock_estimate_layer

proc report_slack {stage} {
  set slacks [mode_slacks]
  return [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps (shift %.1f ps)" $stage \
    [dict get $slacks func setup] [dict get $slacks func tns] [dict get $slacks func hold] [dict get $slacks shift hold]]
}

# Route globally
# An overflow stops the run here, unless the settings accept a known one for the router to settle.
set congestion_args [expr {$groute_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose {*}$congestion_args
estimate_parasitics -global_routing
read_constraints
set summary [list [report_slack "global route"]]

# Repair what the global routes show, then route the touched nets again
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]

repair_timing -setup -setup_margin $repair_setup_margin {*}$repair_setup_options
set hold_buffers [repair_hold_in_modes $hold_margin $hold_buffer_percent {*}$repair_hold_options]
repair_timing -setup -setup_margin $repair_setup_margin {*}$repair_setup_options

# Repair slew again where setup repair moved cells
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_repaired.rpt
estimate_parasitics -global_routing
lappend summary [report_slack "global route, repaired"]
lappend summary "hold buffers at global route: $hold_buffers"

# Check antennas
# ASAP7's technology LEF has no antenna rules, so nothing should be found here.
set antenna_count [check_antennas -report_file $report_dir/groute_antennas.rpt]
if {$antenna_count > 0} {
  repair_antennas $antenna_diode
  set antenna_count [check_antennas -report_file $report_dir/groute_antennas_repaired.rpt]
}
lappend summary "antenna violations after global route: $antenna_count"

write_db $layout_dir/4_groute.odb
write_def $layout_dir/4_groute.def
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/groute_paths.rpt
if {$route_stage eq "global"} {
  set output [open $report_dir/groute_summary.rpt w]
  puts $output [join $summary \n]
  close $output
  exit
}

# Fill the rows with decap cells and fillers
filler_placement [concat $decap_cells $filler_cells]
global_connect

# Route in detail, and call the router again on its own wires while violations remain, up to route_calls calls
# One of the strip's layouts of run 033 kept three shorts in the ingress under the north pins, where global route
# reads its tightest area, after a first call that had stopped short of closing the route.
proc router_violations {} {
  set violations 0
  if {[file exists $::report_dir/route_drc.rpt]} {
    set drc [open $::report_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
  }
  return $violations
}
set route_call 0
set violations {}
while {$route_call < $route_calls && ($route_call == 0 || [lindex $violations end] > 0)} {
  file delete $report_dir/route_drc.rpt
  detailed_route -output_drc $report_dir/route_drc.rpt -or_seed $route_seed -verbose 1
  lappend violations [router_violations]
  incr route_call
}
lappend summary "router violations: [join $violations {, then }]"
set violations [lindex $violations end]

write_db $layout_dir/5_route.odb
write_def $layout_dir/5_route.def
if {$violations > 0} {
  set output [open $report_dir/route_summary.rpt w]
  puts $output [join $summary \n]
  close $output
  error "the router left $violations violations: see $report_dir/route_drc.rpt"
}

# Time the routes with extracted parasitics
extract_for_timing 5_route
lappend summary [report_slack "detailed route, extracted"]
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/route_paths.rpt
report_checks -path_delay min -group_path_count $report_path_count -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt

set output [open $report_dir/route_summary.rpt w]
puts $output [join $summary \n]
close $output
