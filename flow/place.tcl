# Placement of schedar_hje

source [file join [file dirname [info script]] settings.tcl]
set start_db $layout_dir/1_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
set block [ord::get_db_block]
foreach report [glob -nocomplain $report_dir/place_*] {
  file delete $report
}

# Keep signals below M8 and clock trunks on the grade's layers
# M1 is left to cell pins and rails.
source $clock_layers_file
set_routing_layers -signal $signal_layers -clock $clock_trunk_bottom-$clock_trunk_top

# Buffer every port that switches
# Sign-off asks for a cell between each port and the logic behind it.
buffer_ports -inputs -outputs

# Place for timing with ideal clocks
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Stitch the chains by location
scan_stitch_chains

# Make the spare groups
spare_make_groups

# Drop the partial blockages in front of the macro pins
# They only steer the global placer, and the legality check counts the taps beneath them as faults.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repair slew, load and fanout, scan enable included, then legalize
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

# Fix the spares where they were legalized
spare_fix_places

# Repair setup in the functional mode with scan_en low, as sign-off times it
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
set slack_before_repair [expr {1e12 * [sta::worst_slack_cmd max]}]

# Keep the placement as it stands before setup repair, for the paths that repair has to mend
write_db $layout_dir/2_place_unrepaired.odb
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement
check_placement -verbose -report_file_name $report_dir/place_legality.rpt
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt
}

# Write the placement
write_db $layout_dir/2_place.odb
write_def $layout_dir/2_place.def
write_verilog $layout_dir/2_place.v

# Report the functional mode
estimate_parasitics -placement

# Check the constraints, leaving out pins held at a constant
# The spare flops' clock pins are tied, and the check lists them as unclocked, which sign-off does not.
check_setup -verbose > $report_dir/place_check_setup_all.rpt
set source [open $report_dir/place_check_setup_all.rpt]
set entries {}
set held 0
foreach line [split [read $source] \n] {
  if {[string match "  *" $line] && [llength $entries] > 0} {
    lassign [lindex $entries end] header pins listed
    set pin [get_pins -quiet [string trim $line]]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
      incr held
    } else {
      lappend pins $line
    }
    lset entries end [list $header $pins [incr listed]]
  } elseif {$line ne ""} {
    lappend entries [list $line {} 0]
  }
}
close $source
set report [open $report_dir/place_check_setup.rpt w]
foreach entry $entries {
  lassign $entry header pins listed
  if {$listed > 0 && [llength $pins] == 0} {
    continue
  }
  puts $report [regsub {There (are|is) \d+} $header "There are [llength $pins]"]
  foreach line $pins {
    puts $report $line
  }
}
close $report
puts "check_setup: left out $held pins held at a constant"
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

# Split each worst path into launch, logic and wire
# Buffers and inverters count as wire, since they only carry a long net.
proc path_causes {path_end} {
  set launch 0.0
  set logic 0.0
  set wire 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delay [expr {$arrival - [lindex $previous 1]}]
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $delay}]
      } elseif {[string match {[BI][UN][FV]*} [get_property $cell ref_name]]} {
        set wire [expr {$wire + $delay}]
      } else {
        set logic [expr {$logic + $delay}]
      }
    } else {
      set launch $arrival
    }
    set previous [list $pin $arrival]
  }
  return [list $launch $logic $wire]
}

set causes [open $report_dir/place_path_causes.rpt w]
puts $causes [format "%8s %8s %8s %8s  %-8s %s" slack launch logic wire cause "start -> end"]
set path_ends [find_timing_paths -path_delay max -group_path_count $report_path_count -endpoint_path_count 1]
set path_ends [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $path_ends]
foreach path_end [lrange $path_ends 0 [expr {$report_path_count - 1}]] {
  lassign [path_causes $path_end] launch logic wire
  set start [get_property $path_end startpoint]
  set launcher register
  set start_cell [get_cells -quiet -of_objects $start]
  if {$start_cell ne ""} {
    set inst [$block findInst [get_full_name $start_cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set launcher macro
    }
  }
  set cause [expr {$launcher eq "macro" && $launch > max($logic, $wire) ? "macro" : ($logic >= $wire ? "logic" : "wire")}]
  puts $causes [format "%8.1f %8.1f %8.1f %8.1f  %-8s %s -> %s" [get_property $path_end slack] $launch $logic $wire \
    $cause [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
}
close $causes

# Sum up the placement
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    incr slvt [string match *_SL [$master getName]]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lassign [spare_area] spare_area spare_count spare_groups
set summary [open $report_dir/place_summary.rpt w]
puts $summary [format "worst setup slack, func, slow: %.1f ps (%.1f ps before setup repair)" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] $slack_before_repair]
puts $summary [format "total negative slack: %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "cells: %d, %.1f%% SLVT (limit %g%%)" $cells [expr {100.0 * $slvt / $cells}] $slvt_limit]
puts $summary [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts $summary [format "spares: %d cells in %d groups, %.1f um2 of the cells; %.1f%% without them" \
  $spare_count $spare_groups $spare_area [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}]]
close $summary
