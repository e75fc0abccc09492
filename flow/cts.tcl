# Clock tree of schedar_hje

source [file join [file dirname [info script]] settings.tcl]
set layout_corners {slow SS fast FF}
set start_db $layout_dir/2_place.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set block [ord::get_db_block]
foreach report [glob -nocomplain $report_dir/cts_*] {
  file delete $report
}

# Keep signals below M8 and clock trunks on the grade's layers
source $clock_layers_file
set_routing_layers -signal $signal_layers -clock $clock_trunk_bottom-$clock_trunk_top
set_wire_rc -clock -layer $clock_estimate_layer

proc count_insts {} {
  return [llength [[ord::get_db_block] getInsts]]
}

proc is_clock_sink {iterm} {
  set inst [$iterm getInst]
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}
    && ([is_register $inst] || [[$inst getMaster] isBlock])}]
}

# Take the SRAMs off the clock
# The tree builder would give the SRAMs a macro tree of their own, clocked about 150 ps ahead of the
# registers, which multiplies the hold buffers in front of them. They join the register tree afterwards.
set macro_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    dict set macro_clock_nets $inst [$iterm getNet]
    $iterm disconnect
  }
}
puts "Took [dict size $macro_clock_nets] macro clock pins off the clock"

# Size up the clock gates
# The RTL's gates are the smallest LVT cell, whose slow output gave 94 to 104 ps at the first buffers of
# two gated subtrees and left every gated register behind the others (run 009).
set clock_gates 0
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] ne "NULL" && [[$inst getMaster] getName] ne $clock_gate_cell} {
    $inst swapMaster $gate_master
    incr clock_gates
  }
}
puts "Sized up $clock_gates clock gates to $clock_gate_cell"

# Split each clock gate by location
# A gate's registers follow their data across up to four slices, so one gate fed a subtree 250 um wide whose
# trunk put its registers up to 50 ps behind the ungated ones (run 011). Each group of registers within
# clock_gate_group_span along the strip gets a copy of the gate, with the same clock, enable and test enable.
proc median_of {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set dbu [$block getDbUnitsPerMicron]
set group_span [expr {round($clock_gate_group_span * $dbu)}]
set gates_split 0
set gate_copies 0
foreach gate [$block getInsts] {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set sinks [lsort -integer -index 1 $sinks]

  # Group the registers along the strip
  set groups {}
  set group {}
  foreach sink $sinks {
    if {[llength $group] > 0 && [lindex $sink 1] - [lindex $group 0 1] > $group_span} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group

  # Fold groups too small for a gate of their own into their neighbour
  set kept {}
  foreach group $groups {
    if {[llength $group] < $clock_gate_group_min && [llength $kept] > 0} {
      lset kept end [concat [lindex $kept end] $group]
    } elseif {[llength $kept] > 0 && [llength [lindex $kept end]] < $clock_gate_group_min} {
      lset kept end [concat [lindex $kept end] $group]
    } else {
      lappend kept $group
    }
  }
  if {[llength $kept] < 2} {
    continue
  }

  # Give every group after the first its own copy of the gate, placed at the group's median
  set copy 0
  foreach group $kept {
    set xs {}
    set ys {}
    foreach sink $group {
      lappend xs [lindex $sink 1]
      lappend ys [lindex $sink 2]
    }
    if {$copy == 0} {
      set target $gate
    } else {
      set name "[$gate getName]_copy$copy"
      set target [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[[$output getNet] getName]_copy$copy"]
      $net setSigType CLOCK
      [$target findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    $target setLocation [median_of $xs] [median_of $ys]
    $target setPlacementStatus PLACED
    incr copy
  }
  incr gates_split
}
global_connect
detailed_placement
puts "Split $gates_split clock gates, adding $gate_copies copies"

# Build the trees
set insts_before_tree [count_insts]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none -max_sink_slew $clock_max_sink_slew 
set tree_buffers [expr {[count_insts] - $insts_before_tree}]

# Give a clock without a tree its own root buffer
foreach clock {core_clk hclk} {
  set net [[$block findBTerm $clock] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    incr direct [is_clock_sink $iterm]
  }
  if {$direct > 0} {
    puts "Clock $clock drives $direct sinks without a tree: adding a root buffer"
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer \
      -buffer_name ${clock}_root -net_name ${clock}_root
    incr tree_buffers
  }
}

# Hang each SRAM on its clock's tree
proc ungated_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set input [single_input [$driver getInst]]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc leaf_buffers_of {clock} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      incr sinks [is_clock_sink $iterm]
    }
    if {$sinks == 0 || [ungated_source $net] ne $clock} {
      continue
    }
    lappend leaves [$driver getInst]
  }
  return $leaves
}

# Each SRAM gets a chain of buffers of its own, laid evenly from the nearest leaf buffer to its pin, one for
# each stretch of wire that a buffer can drive within the slew limit. The chain is fed from as many levels
# above that leaf as it has buffers, so that the SRAM is clocked at the registers' level. Each feeding net
# takes one SRAM while another is in reach.
set leaves_by_clock {}
set fed_nets {}
set macro_buffers 0
set dbu [$block getDbUnitsPerMicron]
dict for {inst old_net} $macro_clock_nets {
  set clock [lindex [$old_net getBTerms] 0]
  set clock [expr {$clock eq "" ? "core_clk" : [$clock getName]}]
  if {![dict exists $leaves_by_clock $clock]} {
    dict set leaves_by_clock $clock [leaf_buffers_of $clock]
  }
  set iterm [$inst findITerm $macro_clock_pin]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach leaf [dict get $leaves_by_clock $clock] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {[dict exists $fed_nets [[single_input $leaf] getNet]]} {
      set distance [expr {2 * $distance}]
    }
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  if {$best eq ""} {
    error "no leaf of $clock to hang [$inst getName] on"
  }
  set leaf [lindex $best 0]
  lassign [$leaf getLocation] leaf_x leaf_y
  set reach [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
  set stages [expr {max(1, int(ceil(double($reach) / $dbu / $macro_clock_stretch)))}]

  # Find the feeding net, one level up for each buffer past the first
  set anchor $leaf
  set feed [[single_input $leaf] getNet]
  for {set level 1} {$level < $stages} {incr level} {
    set driver [net_driver $feed]
    if {$driver eq "" || [single_input [$driver getInst]] eq ""} {
      break
    }
    set anchor [$driver getInst]
    set feed [[single_input $anchor] getNet]
  }
  dict set fed_nets $feed 1
  lassign [$anchor getLocation] anchor_x anchor_y

  # Lay the chain from the pin back to the feeding net
  $iterm connect $feed
  set load [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $macro_clock_pin"]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set share [expr {($stage - 0.5) / $stages}]
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load \
      -location [list [expr {($anchor_x + $share * ($pin_x - $anchor_x)) / $dbu}] \
                      [expr {($anchor_y + $share * ($pin_y - $anchor_y)) / $dbu}]] \
      -buffer_name clkbuf_macro_$macro_buffers -net_name clknet_macro_$macro_buffers]
    set load [get_pins -of_objects $buffer -filter "direction == input"]
    incr macro_buffers
  }
  puts [format "Hung %s on %s by %d buffers, over %.1f um from leaf %s" [$inst getName] [$feed getName] \
    $stages [expr {double($reach) / $dbu}] [$leaf getName]]
}
incr tree_buffers $macro_buffers

# Restitch the scan chains by leaf clock net
# Hold repair buffers nearly every shift path that changes leaf, because the derates count against the clock
# path below the last shared buffer, and none that stays on one leaf. A change of leaf is priced as 20 um of
# scan wire, and a leaf's flops more than 10 um apart are visited as separate clusters.
lassign [scan_reorder_by_leaf 10 20] scan_changes_stitched scan_changes scan_buffers_removed

# Route the trunk at double width and spacing
# The trunk runs from the root to the last buffer level, on nets that reach no register or macro.
create_ndr -name $clock_trunk_rule \
  -width [list $clock_trunk_bottom:$clock_trunk_top *2] \
  -spacing [list $clock_trunk_bottom:$clock_trunk_top *2]
set trunk_names {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    incr sinks [is_clock_sink $iterm]
  }
  if {$sinks == 0} {
    assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    lappend trunk_names [$net getName]
  }
}
set trunk_nets [llength $trunk_names]
puts "Gave $trunk_nets trunk nets the rule $clock_trunk_rule"

# Hold the trunk to its layers
# The routers' clock layer range leaves out nets that reach a clock gate, and short trunk nets left their guides
# for M2 to M5: 790 um of trunk wire below M6 with the gates copied (run 014).
hold_net_layers $trunk_names $clock_trunk_bottom-$clock_trunk_top

# Buffer long clock wires, then the nets that the new scan loads took over the slew limit, and legalize
estimate_parasitics -placement
repair_clock_nets
set insts_before_design_repair [count_insts]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set design_repair_buffers [expr {[count_insts] - $insts_before_design_repair}]
detailed_placement
set insts_after_tree [count_insts]

# Count port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts_skew_before_repair.rpt
report_clock_latency -digits 1 > $report_dir/cts_latency_before_repair.rpt

# Repair setup in the functional mode with scan_en low, as sign-off times it
set_case_analysis 0 [get_ports $scan_enable_port]
set slack_before_repair [expr {1e12 * [sta::worst_slack_cmd max]}]
repair_timing -setup -setup_margin $repair_setup_margin

# Repair hold at both corners, shift paths included
# The SRAMs ask for 50 ps of hold on every input, which takes most of the buffers.
set hold_before_repair [expr {1e12 * [sta::worst_slack_cmd min]}]
set hold_buffers [repair_hold_in_modes $hold_margin $hold_buffer_percent]
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_legality.rpt

# Recover setup that hold repair spent
repair_timing -setup -setup_margin $repair_setup_margin
detailed_placement

# Write the tree
write_db $layout_dir/3_cts.odb
write_def $layout_dir/3_cts.def

# Report both corners
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_clock_latency -digits 1 > $report_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count $report_path_count -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
report_cts -out_file $report_dir/cts_tree.rpt

# Count the scan enable's buffers
set enable_cells 0
set enable_fanout 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set loads [lsearch -all -inline -not [$net getITerms] [net_driver $net]]
    set enable_fanout [expr {max($enable_fanout, [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[single_input $inst] ne ""} {
        incr enable_cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set nets $next
}

set slacks [mode_slacks]
set summary [open $report_dir/cts_summary.rpt w]
puts $summary [format "worst setup slack, func, both corners: %.1f ps (%.1f ps before setup repair)" \
  [dict get $slacks func setup] $slack_before_repair]
puts $summary [format "total negative slack: %.1f ps" [dict get $slacks func tns]]
puts $summary [format "worst hold slack, both corners: func %.1f ps, shift %.1f ps (%.1f ps before hold repair)" \
  [dict get $slacks func hold] [dict get $slacks shift hold] $hold_before_repair]
puts $summary "clock tree cells: $tree_buffers, trunk nets with $clock_trunk_rule: $trunk_nets, clock gates sized up: $clock_gates, split: $gates_split with $gate_copies copies"
puts $summary "instances: $insts_before_tree before the tree, $insts_after_tree after it, [count_insts] after repair"
puts $summary "hold buffers: $hold_buffers"
puts $summary "scan chains: $scan_changes leaf changes ($scan_changes_stitched as stitched),\
  $scan_buffers_removed placement buffers removed, $design_repair_buffers buffers from slew and load repair"
puts $summary "scan enable: $enable_cells buffers and inverters, largest fanout $enable_fanout"
close $summary
