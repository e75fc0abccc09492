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

# Find the free gaps of each row, {xMin xMax} in database units, keyed by the row's y
# Cells placed so far (taps, macros) and hard blockages take their spans out of the rows that they cover.
proc row_gaps {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend taken [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spans {}
    foreach span $taken {
      lassign $span x0 x1 y0 y1
      if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y1 > $y && $y0 < [$box yMax]} {
        lappend spans [list $x0 $x1]
      }
    }
    set edge [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $edge} {
        dict lappend gaps $y [list $edge $x0 $row]
      }
      set edge [expr {max($edge, $x1)}]
    }
    if {[$box xMax] > $edge} {
      dict lappend gaps $y [list $edge [$box xMax] $row]
    }
  }
  return $gaps
}

# Place each port's buffer in the free site nearest its pin, fixed, and keep the buffer and its wire to the pin
# as they are through every repair
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::port_pin_buffer_reach * $dbu)}]
  set gaps [row_gaps]
  set placed {INPUT 0 OUTPUT 0}
  set farthest 0
  foreach term [$block getBTerms] {
    set inst [port_buffer_of $term]
    if {$inst eq ""} {
      continue
    }
    set net [$term getNet]
    set width [[$inst getMaster] getWidth]
    set pin [$term getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # Find the nearest free place in any row, from the pin to the cell's middle
    set best {}
    dict for {y row_gaps} $gaps {
      set dy [expr {abs($y + [[$inst getMaster] getHeight] / 2 - $py)}]
      if {$dy > $reach} {
        continue
      }
      foreach gap $row_gaps {
        lassign $gap x0 x1 row
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {min(max($px - $width / 2, $x0), $x1 - $width)}]
        set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
        if {$x + $width > $x1} {
          set x [expr {$x - $site}]
        }
        if {$x < $x0} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $px) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $gap]
        }
      }
    }
    if {$best eq ""} {
      error "no free site within $::port_pin_buffer_reach um of port [$term getName]"
    }
    lassign $best cost x y gap
    lassign $gap x0 x1 row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set_dont_touch [list [$inst getName] [$net getName]]

    # Split the gap around the new cell
    set kept {}
    foreach other [dict get $gaps $y] {
      if {$other ne $gap} {
        lappend kept $other
        continue
      }
      if {$x > $x0} {
        lappend kept [list $x0 $x $row]
      }
      if {$x1 > $x + $width} {
        lappend kept [list [expr {$x + $width}] $x1 $row]
      }
    }
    dict set gaps $y $kept
    dict incr placed [$term getIoType]
    set farthest [expr {max($farthest, $cost)}]
  }
  return [format "port buffers: %d inputs and %d outputs fixed beside their pins, the farthest %.2f um from its pin\
    (reach %g um)" [dict get $placed INPUT] [dict get $placed OUTPUT] [expr {double($farthest) / $dbu}] \
    $::port_pin_buffer_reach]
}

# Buffer every port that switches, and the scan ports
# Sign-off asks for a cell between each port and the logic behind it. Each buffer stands beside its pin, so
# that the wire between the pin and its cell stays short. Ports that synthesis already drives through a buffer
# alone keep that buffer.
buffer_ports -inputs -outputs -buffer_cell $port_pin_buffer_cell
scan_port_buffers
set port_buffer_summary [place_port_buffers]
puts $port_buffer_summary

# Weight each clock gate's output net in placement
proc weight_clock_gate_nets {weight} {
  set nets 0
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      [$output getNet] setWeight $weight
      incr nets
    }
  }
  if {$nets == 0} {
    error "no clock gate output net to weight"
  }
  return $nets
}

# Share, in percent, of the registers behind clock gates that lie more than clock_gate_stray_distance across the
# strip from the middle of their group, each gate's registers grouped along the strip as the clock tree stage groups
# them for the gate's copies
proc gated_register_scatter {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($::clock_gate_group_span * $dbu)}]
  set reach [expr {$::clock_gate_stray_distance * $dbu}]
  set registers 0
  set strays 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set places {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend places [[$iterm getInst] getLocation]
      }
    }
    set groups {}
    set group {}
    foreach place [lsort -integer -index 0 $places] {
      if {[llength $group] > 0 && [lindex $place 0] - [lindex $group 0 0] > $span} {
        lappend groups $group
        set group {}
      }
      lappend group $place
    }
    lappend groups $group
    foreach group $groups {
      set ys [lsort -integer [lmap place $group {lindex $place 1}]]
      set middle [lindex $ys [expr {[llength $ys] / 2}]]
      foreach y $ys {
        incr registers
        if {abs($y - $middle) > $reach} {
          incr strays
        }
      }
    }
  }
  if {$registers == 0} {
    error "no register behind a clock gate to measure"
  }
  return [expr {100.0 * $strays / $registers}]
}

# On the second placement of the stage, weight the gates' output nets (see below)
set gate_nets_weighted [expr {[setting_from_env PLACE_GATE_NETS_WEIGHTED 0] eq "1"}]
if {$gate_nets_weighted} {
  set weighted_gate_nets [weight_clock_gate_nets $clock_gate_net_weight]
  puts "Weighted $weighted_gate_nets clock gate output nets by $clock_gate_net_weight"
}

# Place for timing with ideal clocks
global_placement -timing_driven -density $place_density -random_seed $place_seed

# See that the registers behind each clock gate stay together across the strip
# Placement counts a gate's output net as one net among thousands, so the registers behind a gate can follow their
# data in clumps of a few. The tree then gives every clump a leaf of its own below the gate's copy, and each leaf
# brings trunk pins, each with a via stack that has short offsets below M6. Where more than clock_gate_scatter_limit
# of the gated registers stray, this placement is dropped and the stage places again from the floorplan with each
# gate's output net weighted clock_gate_net_weight times (flow/layout.mk); a placement that still scatters stops the
# stage.
set gate_scatter [gated_register_scatter]
set gate_scatter_summary [format "registers behind clock gates over %g um across the strip from their group's\
  middle: %.1f%% (limit %g%%), %s" $clock_gate_stray_distance $gate_scatter $clock_gate_scatter_limit \
  [expr {$gate_nets_weighted ? "the gates' output nets weighted $clock_gate_net_weight times" : "no net weighted"}]]
puts $gate_scatter_summary
if {$gate_scatter > $clock_gate_scatter_limit} {
  if {$gate_nets_weighted} {
    error "the registers behind the clock gates still scatter with the gates' nets weighted: $gate_scatter_summary"
  }
  set request [open $layout_dir/place_gate_nets.request w]
  puts $request $gate_scatter_summary
  close $request
  puts "Placement dropped: placing again with the clock gates' output nets weighted"
  exit
}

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
puts $summary $port_buffer_summary
puts $summary $gate_scatter_summary
close $summary
