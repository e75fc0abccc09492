# Timing ECO on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set layout_corners {slow SS fast FF}
set eco_start [setting_from_env ECO_START 5_route]
set eco_result [setting_from_env ECO_RESULT 5_eco]
set eco_round [setting_from_env ECO_ROUND 1]
set eco_slew_margin [lindex $eco_slew_margins [expr {$eco_round - 1}]]
set start_db $layout_dir/$eco_start.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set eco_name [string range $eco_result 2 end]
foreach report [glob -nocomplain $report_dir/${eco_name}_*] {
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

# Time the routes on the extraction that the stage before wrote beside them
# A SPEF older than the database belongs to an earlier layout, so the routes are extracted again.
set start_spef $layout_dir/$eco_start.spef
if {[file exists $start_spef] && [file mtime $start_spef] >= [file mtime $start_db]} {
  read_spef $start_spef
  read_constraints
} else {
  extract_for_timing ${eco_start}_extracted
}
set summary [list [format "before: %s" [mode_slacks]]]
set pins_before [net_pins]

# Repair on the routed layout
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# Split the clock nets whose far pins pass the clock transition limit, where a grade sets eco_clock_slew_limit
# A new clock buffer midway between the net's driver and the middle of those pins drives them, and the net keeps
# its other pins. Each new net is a clock net, and one that reaches no register is a trunk net, on the trunk's
# rule and layers. The repairs below then take the later clock at those pins into account. At the far pins' own
# middle, the buffer that the grade's trunk net clknet_2_0_0_core_clk got for its one pin 100 um from the driver
# kept the whole wire ahead of it, and its input read 67.6 ps at SS (run 033).
set clock_buffers_added 0
if {[info exists eco_clock_slew_limit] && $eco_clock_slew_limit ne "" && $eco_round == 1} {
  set slow_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set far {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $eco_clock_slew_limit} {
        lappend far $pin
      }
    }
    if {[llength $far]} {
      lappend slow_pins [list $net $far]
    }
  }
  foreach entry $slow_pins {
    lassign $entry net far
    set xs {}
    set ys {}
    foreach pin $far {
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    }
    set driver_place {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        set driver_place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
      }
    }
    if {$driver_place eq ""} {
      error "clock net [$net getName] has no driving cell to split it from"
    }
    set location [list [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + [lindex $driver_place 0]) / 2}] \
      [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + [lindex $driver_place 1]) / 2}]]
    set buffer [insert_buffer -load_pins $far -buffer_cell $macro_clock_buffer -location $location \
      -buffer_name clock_slew_buffer -net_name clock_slew_net]
    set new_net [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
    $new_net setSigType CLOCK
    set sinks 0
    foreach iterm [$new_net getITerms] {
      set master [[$iterm getInst] getMaster]
      incr sinks [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}
        && ![string match ICG* [$master getName]]}]
    }
    if {$sinks == 0} {
      if {[$block findNonDefaultRule $clock_trunk_rule] eq "NULL"} {
        error "the layout has no rule $clock_trunk_rule for the new trunk net [$new_net getName]"
      }
      assign_ndr -ndr $clock_trunk_rule -net [$new_net getName]
      hold_net_layers [list [$new_net getName]] $clock_trunk_bottom-$clock_trunk_top
    }
    puts [format "clock slew: %s drives %d pins of %s over %g ps from (%.2f, %.2f)" [get_full_name $buffer] \
      [llength $far] [$net getName] $eco_clock_slew_limit {*}$location]
    incr clock_buffers_added
  }
}

# Buffer the ports that timing repair left bare, and keep the new buffers
# Sign-off asks for a buffer or inverter between each port and its logic, and setup repair had taken out seven.
set port_buffers 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[lsearch -exact {core_clk hclk} $name] >= 0} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set loads [$net getITerms]
  set first_cell [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [$first_cell getName]]} {
    continue
  }
  set_dont_touch [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer \
    -net_name port_net]
  incr port_buffers
}

# Repair slew with scan_en free, since its own tree is held constant otherwise and keeps its loads
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $eco_slew_margin -cap_margin 0
set_case_analysis 0 [get_ports $scan_enable_port]

repair_timing -setup -setup_margin 0 {*}$repair_setup_options
set hold_buffers [repair_hold_in_modes $eco_hold_margin $hold_buffer_percent {*}$repair_hold_options]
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
detailed_route -output_drc $report_dir/${eco_name}_drc.rpt -or_seed $route_seed -verbose 1
lappend summary "port buffers added: $port_buffers, hold buffers: $hold_buffers, nets routed again: $rerouted"
if {$clock_buffers_added} {
  lappend summary "clock buffers added for transitions over $eco_clock_slew_limit ps: $clock_buffers_added"
}

write_db $layout_dir/$eco_result.odb
write_def $layout_dir/$eco_result.def

# Time the result
extract_for_timing $eco_result
lappend summary [format "after: %s" [mode_slacks]]
set output [open $report_dir/${eco_name}_summary.rpt w]
puts $output [join $summary \n]
close $output
