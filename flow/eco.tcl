# Timing ECO on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set layout_corners {slow SS fast FF}
set start_db $layout_dir/5_route.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
foreach report [glob -nocomplain $report_dir/eco_*] {
  file delete $report
}
source $clock_layers_file
set_routing_layers -signal $signal_layers -clock $clock_trunk_bottom-$clock_trunk_top

# Note each net's pins, their cells and their places
# A resized cell keeps its place but not its pin shapes, so its nets are routed again too.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

# Time the routes on extracted parasitics
extract_for_timing 5_route_extracted
set summary [list [format "before: %s" [mode_slacks]]]
set pins_before [net_pins]

# Repair on the routed layout
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
set_case_analysis 0 [get_ports $scan_enable_port]

repair_timing -setup -setup_margin 0 {*}$repair_setup_options
set hold_buffers [repair_hold_in_modes 0 $hold_buffer_percent {*}$repair_hold_options]
repair_timing -setup -setup_margin 0 {*}$repair_setup_options

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}

# Route again every net whose pins changed or moved
set pins_after [net_pins]
set rerouted 0
dict for {name entry} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $entry} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
global_route -end_incremental

# Fill the rows again before the router sees the changes
filler_placement [concat $decap_cells $filler_cells]
global_connect
detailed_route -output_drc $report_dir/eco_drc.rpt -or_seed $route_seed -verbose 1
lappend summary "hold buffers: $hold_buffers, nets routed again: $rerouted"

write_db $layout_dir/5_eco.odb
write_def $layout_dir/5_eco.def

# Time the result
extract_for_timing 5_eco
lappend summary [format "after: %s" [mode_slacks]]
set output [open $report_dir/eco_summary.rpt w]
puts $output [join $summary \n]
close $output
