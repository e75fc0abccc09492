# Scan replacement and stitching

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Name the clock port behind a clock pin, through buffers and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && $clock_pin ne ""} {
      set net [$clock_pin getNet]
    } elseif {[set input [single_input $inst]] ne ""} {
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Name the register that drives a data pin, through buffers and inverters
proc data_source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Remove a net that drives nothing, with the buffers and tie cells that fed only it
# Kept nets and cells, such as the revision number's ties and the spares, stop the walk.
proc remove_unloaded {net} {
  set removed 0
  while {$net ne "" && $net ne "NULL" && [llength [$net getBTerms]] == 0 && ![$net isDoNotTouch]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    set driver [net_driver $net]
    set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
    set inputs 0
    if {$inst ne ""} {
      foreach iterm [$inst getITerms] {
        incr inputs [$iterm isInputSignal]
      }
      if {$inputs > 1 || [is_register $inst] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        return $removed
      }
    }
    odb::dbNet_destroy $net
    set net ""
    if {$inst ne ""} {
      set input [single_input $inst]
      set net [expr {$input eq "" ? "" : [$input getNet]}]
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $::scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $::scan_flop_map $master_name]} {
      if {[is_register $inst] && ![[$inst getMaster] isBlock]} {
        error "no scan flop for [$inst getName] ($master_name)"
      }
      continue
    }

    # Keep the name and nets, then swap the cell
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster [dict get $::scan_flop_map $master_name]]
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  global_connect
  puts "Replaced $swapped flops by scan flops"
}

# Order a chain east along the lower half of its band and back west along the upper half
proc serpentine {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set outward [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set inward [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap entry [concat $outward $inward] {lindex $entry 0}]
}

# Put a buffer on each scan input and output, for placement beside its pin
# The chains are stitched after global placement, so until then synthesis leaves each scan input unread and each
# scan output on a tie cell. The chain's first flop takes the input buffer's output, and the last flop drives the
# output buffer in place of the tie cell.
proc scan_port_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_pin_buffer_cell]
  set count 0
  for {set chain 0} {[set scan_in [$block findBTerm "$::scan_in_port\[$chain\]"]] ne "NULL"} {incr chain} {
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
      $scan_in connect $net
    }
    if {[llength [$net getITerms]] > 0} {
      error "scan input $chain is read before the chains are stitched"
    }
    set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [odb::dbNet_create $block "scan_chain_${chain}_first"]

    set scan_out [$block findBTerm "$::scan_out_port\[$chain\]"]
    set tie [$scan_out getNet]
    if {$tie eq "NULL"} {
      error "scan output $chain has no net before the chains are stitched"
    }
    set net [odb::dbNet_create $block "scan_chain_${chain}_out"]
    $scan_out disconnect
    $scan_out connect $net
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $tie
    incr count 2
  }
  global_connect
  return $count
}

# Find the buffer that a port's net alone leads to or comes from
proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  return [expr {[regexp {^BUF} [[$inst getMaster] getName]] ? $inst : ""}]
}

proc connect_chain {chain flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "$::scan_in_port\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    $scan_in connect $net
  }
  set buffer [port_buffer_of $scan_in]
  if {$buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # Take the output off its tie cell and onto the last flop, through the output's buffer where it has one
  set scan_out [$block findBTerm "$::scan_out_port\[$chain\]"]
  set buffer [port_buffer_of $scan_out]
  if {$buffer ne ""} {
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    $buffer setDoNotTouch $kept
  } else {
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
  }
  remove_unloaded $old
}

proc write_chain_report {lines} {
  set report [open $::report_dir/scan_chains.rpt w]
  puts $report "chain clock length last"
  foreach line $lines {
    puts $report [join $line " "]
  }
  close $report
}

proc scan_stitch_chains {} {
  set block [ord::get_db_block]

  # Sort the scan flops by clock domain
  set domains {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }

    # Leave the spare flops out, whose inputs stay tied
    if {[string match "${::spare_prefix}*" [$inst getName]]} {
      continue
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $::scan_domains $clock]} {
      error "scan flop [$inst getName] is clocked from '$clock', which has no chains"
    }
    dict lappend domains $clock [list $inst {*}[place_of $inst]]
  }

  # Find the first stages of synchronizers, which must not end a chain
  set first_stages {}
  dict for {clock flops} $domains {
    foreach entry $flops {
      set inst [lindex $entry 0]
      set source [data_source_of [$inst findITerm D]]
      set crossing [expr {$source ne "" && [clock_port_of [$source findITerm CLK]] ne $clock}]
      if {$crossing || [string match $::sync_first_stage_pattern [$inst getName]]} {
        dict set first_stages $inst 1
      }
    }
  }

  # Cut each domain into bands of equal count, one chain a band
  set chain 0
  set summary {}
  dict for {clock count} $::scan_domains {
    set flops [lsort -real -index 2 [dict get $domains $clock]]
    set total [llength $flops]
    for {set band 0} {$band < $count} {incr band} {
      set first [expr {$band * $total / $count}]
      set last [expr {($band + 1) * $total / $count - 1}]
      set order [serpentine [lrange $flops $first $last]]

      # Move a synchronizer's first stage off the end
      if {[dict exists $first_stages [lindex $order end]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
          if {![dict exists $first_stages [lindex $order $index]]} {
            set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
            break
          }
        }
      }
      connect_chain $chain $order
      lappend summary [list $chain $clock [llength $order] [string map {\\ ""} [[lindex $order end] getName]]]
      incr chain
    }
  }

  write_chain_report $summary
  puts "Stitched $chain chains: [join [lmap line $summary {lindex $line 2}] { }] flops"
}

# Price a step between two points {x y key}, where a key is a leaf clock net and the net above it
# A change to a sibling leaf costs a tenth of the penalty, since the two clock paths part only at the leaf buffers.
proc step_cost {from to penalty} {
  lassign $from x0 y0 key0
  lassign $to x1 y1 key1
  set cost [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$key0 eq "" || $key1 eq "" || [lindex $key0 0] eq [lindex $key1 0]} {
    return $cost
  }
  return [expr {$cost + ([lindex $key0 1] eq [lindex $key1 1] ? 0.1 : 1.0) * $penalty}]
}

# Order entries {item x y key} into a short open path between two fixed points {x y key}
proc short_path {entries from to {penalty 0}} {
  set path {}
  set here $from
  while {[llength $entries] > 0} {
    set best 0
    set best_cost ""
    set index 0
    foreach entry $entries {
      set cost [step_cost $here [lrange $entry 1 3] $penalty]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    set entry [lindex $entries $best]
    lappend path $entry
    set here [lrange $entry 1 3]
    set entries [lreplace $entries $best $best]
  }

  # Untangle the path by reversing stretches, the two ends held
  set points [list $from {*}[lmap entry $path {lrange $entry 1 3}] $to]
  set count [llength $path]
  set improved 1
  for {set pass 0} {$improved && $pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set a [lindex $points $i-1]
        set b [lindex $points $i]
        set c [lindex $points $j]
        set d [lindex $points $j+1]
        set gain [expr {[step_cost $a $b $penalty] + [step_cost $c $d $penalty]
                        - [step_cost $a $c $penalty] - [step_cost $b $d $penalty]}]
        if {$gain > 1e-6} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set path [lreplace $path $i-1 $j-1 {*}[lreverse [lrange $path $i-1 $j-1]]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# Split entries {item x y} into clusters whose members lie within a gap of one another
proc split_by_gap {entries gap} {
  set clusters {}
  while {[llength $entries] > 0} {
    set cluster [lrange $entries 0 0]
    set entries [lrange $entries 1 end]
    for {set index 0} {$index < [llength $cluster]} {incr index} {
      lassign [lindex $cluster $index] - x y
      set rest {}
      foreach entry $entries {
        if {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y) <= $gap} {
          lappend cluster $entry
        } else {
          lappend rest $entry
        }
      }
      set entries $rest
    }
    lappend clusters $cluster
  }
  return $clusters
}

proc middle_of {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  return [list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]]
}

# Follow a net through buffers and inverters to the next scan input, or to the scan output port
proc next_scan_stage {net end_port} {
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $end_port} {
        return end
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {![is_register $inst] && [single_input $inst] ne ""} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# Find the clock net one level above a leaf, ahead of its buffer or clock gate
proc clock_parent_of {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [single_input $inst]
  }
  return [expr {$input eq "" ? "" : [$input getNet]}]
}

proc leaf_key {flop} {
  set leaf [[$flop findITerm CLK] getNet]
  return [list $leaf [clock_parent_of $leaf]]
}

proc leaf_changes {flops} {
  set changes 0
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    incr changes [expr {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]}]
  }
  return $changes
}

# Restitch each chain after the clock tree so that flops on one leaf clock net follow each other
# Each chain keeps its first and last flops, so the scan ports' nets and buffers stay as placed and the
# chain still ends where the stitching let it end, off any synchronizer's first stage.
proc scan_reorder_by_leaf {gap penalty} {
  set block [ord::get_db_block]
  set gap [expr {$gap * [$block getDbUnitsPerMicron]}]
  set penalty [expr {$penalty * [$block getDbUnitsPerMicron]}]
  set summary {}
  set changes_before 0
  set changes_after 0
  set removed 0
  for {set chain 0} {[set scan_in [$block findBTerm "$::scan_in_port\[$chain\]"]] ne "NULL"} {incr chain} {
    set end_port "$::scan_out_port\[$chain\]"

    # Trace the chain from its scan input
    set flops {}
    set seen {}
    set stage [next_scan_stage [$scan_in getNet] $end_port]
    while {$stage ne "end"} {
      if {$stage eq "" || [dict exists $seen [$stage getInst]]} {
        error "scan chain $chain is broken after [llength $flops] flops"
      }
      set flop [$stage getInst]
      dict set seen $flop 1
      lappend flops $flop
      set stage [next_scan_stage [[$flop findITerm QN] getNet] $end_port]
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]

    # Group the flops between the ends by leaf clock net, in clusters of near neighbours
    set leaves {}
    foreach flop [lrange $flops 1 end-1] {
      dict lappend leaves [leaf_key $flop] [list $flop {*}[place_of $flop]]
    }
    set groups {}
    dict for {leaf entries} $leaves {
      foreach cluster [split_by_gap $entries $gap] {
        lappend groups [list $cluster {*}[middle_of $cluster] $leaf]
      }
    }

    # Visit the clusters in a short path, paying a penalty for each change of leaf
    set groups [short_path $groups [list {*}[place_of $first] [leaf_key $first]] \
      [list {*}[place_of $last] [leaf_key $last]] $penalty]

    # Walk each cluster from the previous flop towards the next cluster
    set order [list $first]
    set here [place_of $first]
    foreach group $groups next [lrange $groups 1 end] {
      set toward [expr {$next eq "" ? [place_of $last] : [lrange $next 1 2]}]
      set walk [short_path [lindex $group 0] $here $toward]
      lappend order {*}[lmap entry $walk {lindex $entry 0}]
      set here [lrange [lindex $walk end] 1 2]
    }
    lappend order $last
    if {[llength $order] != [llength $flops]} {
      error "scan chain $chain reordered to [llength $order] flops from [llength $flops]"
    }

    # Take every scan input but the first off its net, then chain the flops anew
    set old_nets {}
    foreach flop [lrange $flops 1 end] {
      set input [$flop findITerm SI]
      dict set old_nets [[$input getNet] getName] 1
      $input disconnect
    }
    foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
      [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    }

    # Remove the buffers that placement repair put on the old scan nets, where they feed nothing else
    foreach name [dict keys $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        incr removed [remove_unloaded $net]
      }
    }

    incr changes_before [leaf_changes $flops]
    incr changes_after [leaf_changes $order]
    lappend summary [list $chain [clock_port_of [$first findITerm CLK]] [llength $order] \
      [string map {\\ ""} [$last getName]]]
  }

  write_chain_report $summary
  puts "Reordered $chain chains by leaf clock net: $changes_after leaf changes, $changes_before as stitched;\
    removed $removed buffers"
  return [list $changes_before $changes_after $removed]
}
