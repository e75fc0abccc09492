# Final layout of schedar_hje

source [file join [file dirname [info script]] settings.tcl]
set start_db $layout_dir/[setting_from_env LAYOUT_ROUTED 5_route].odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
foreach report [glob -nocomplain $report_dir/final_*] {
  file delete $report
}

# Fill what is left of the rows around the taps
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $report_dir/final_legality.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/final_grid_$net.rpt
}

# Write the layout before extraction, which drops the router's patches
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat $decap_cells $filler_cells] $layout_dir/final.v

# Count the final cells
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [string tolower [$master getType]]}]
  if {[lsearch -exact [concat $decap_cells $filler_cells] [$master getName]] >= 0} {
    set kind filler
  }
  dict incr counts $kind
}
set summary [open $report_dir/final_summary.rpt w]
dict for {kind count} $counts {
  puts $summary "$kind: $count"
}
puts $summary "instances: [llength [$block getInsts]]"
close $summary
