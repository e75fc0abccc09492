# Final layout of schedar_hje

source [file join [file dirname [info script]] settings.tcl]
set start_db $layout_dir/[setting_from_env LAYOUT_ROUTED 5_route].odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spares.tcl]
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

# Count the final cells, and sum their area without decaps and fillers
set counts {}
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [string tolower [$master getType]]}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[lsearch -exact [concat $decap_cells $filler_cells] [$master getName]] >= 0} {
    set kind filler
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  dict incr counts $kind
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lassign [spare_area] spare_area spare_count spare_groups
set summary [open $report_dir/final_summary.rpt w]
dict for {kind count} $counts {
  puts $summary "$kind: $count"
}
puts $summary "instances: [llength [$block getInsts]]"
puts $summary [format "utilization without decaps and fillers: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts $summary [format "spares: %d cells in %d groups, %.1f um2 of the cells; %.1f%% without them" \
  $spare_count $spare_groups $spare_area [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}]]
close $summary
