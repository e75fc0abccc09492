# Metal-only ECO procedures

source [file join [file dirname [info script]] .. flow scan.tcl]

set eco_used {}
set eco_changed [dict create]

proc eco_net {name what} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: base net $name ($what) is missing"
  }
  return $net
}

proc register_net {register pin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regsub {\$_\w+_$} $name {}] eq $register} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: register $register found [llength $found] times"
  }
  set net [[lindex $found 0] findITerm $pin]
  return [$net getNet]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Note what the patch changes on each net
proc note_net {net change pin} {
  set name [$net getName]
  if {![dict exists $::eco_changed $name]} {
    dict set ::eco_changed $name [dict create new 0 lost {} added {}]
  }
  dict with ::eco_changed $name {
    switch $change {
      new {set new 1}
      lost {lappend lost $pin}
      added {lappend added $pin}
    }
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  note_net $net new {}
  return $net
}

# Connect a pin to a net, noting the net that it leaves
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_net $old lost "[$inst getName]/$pin"
    $iterm disconnect
  }
  $iterm connect $net
  note_net $net added "[$inst getName]/$pin"
}

proc move_pin {inst pin net} {
  connect_pin $inst $pin $net
}

# Spare groups, nearest first, from the places of their tie cells
proc nearest_spare_groups {point count} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${::spare_prefix}g(\\d+)_tie_low\$" [$inst getName] -> group]} {
      lappend places [list $group [distance $point [inst_center $inst]]]
    }
  }
  return [lrange [lmap place [lsort -integer -index 1 $places] {lindex $place 0}] 0 [expr {$count - 1}]]
}

# Place of a net's driver, a cell's middle or a port's pin
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "eco: net [$net getName] has no driver"
}

# Take the free spare of a kind nearest a point, from the given groups, and free all of its pins
proc take_spare {groups kind label point} {
  set block [ord::get_db_block]
  set best ""
  foreach group $groups {
    for {set index 1} {$index <= 4} {incr index} {
      set inst [$block findInst "${::spare_prefix}g${group}_${kind}_${index}"]
      if {$inst eq "NULL" || [lsearch -exact -index 0 $::eco_used [$inst getName]] >= 0} {
        continue
      }
      set cost [distance $point [inst_center $inst]]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $inst]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free $kind spare in groups $groups"
  }
  set inst [lindex $best 1]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 0
      note_net $net lost "[$inst getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
    }
  }
  lappend ::eco_used [list [$inst getName] $label]
  return $inst
}

# Take a spare gate near the drivers of its inputs, and connect them
proc spare_gate_cell {groups kind label inputs} {
  set x 0
  set y 0
  dict for {pin net} $inputs {
    lassign [driver_point $net] px py
    incr x $px
    incr y $py
  }
  set count [dict size $inputs]
  set inst [take_spare $groups $kind $label [list [expr {$x / $count}] [expr {$y / $count}]]]
  dict for {pin net} $inputs {
    connect_pin $inst $pin $net
  }
  return $inst
}

proc connect_gate_output {inst pin net} {
  connect_pin $inst $pin $net
}

proc spare_gate {groups kind label inputs output} {
  set inst [spare_gate_cell $groups $kind $label $inputs]
  set net [new_net $output]
  connect_pin $inst Y $net
  return $net
}

proc tie_output_net {inst pin name} {
  $inst setDoNotTouch 0
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    connect_pin $inst $pin $net
  }
  return $net
}

# Trace a scan chain from its scan_in port to its scan_out port, through buffers and inverters
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "$::scan_in_port\[$chain\]"] getNet]
  set end_port "$::scan_out_port\[$chain\]"
  set flops {}
  while {[llength $flops] < 10000} {
    set stage [next_scan_stage $net $end_port]
    if {$stage eq "end"} {
      return $flops
    }
    if {$stage eq ""} {
      error "eco: chain $chain breaks after [llength $flops] flops"
    }
    lappend flops [$stage getInst]
    set net [[[$stage getInst] findITerm QN] getNet]
  }
  error "eco: chain $chain does not end"
}

# Highest routing level that a net's wire reaches
proc wire_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

# Link of a chain nearest a point, from flop to flop, whose net stays below a layer
proc nearest_chain_link {chain point layer} {
  set limit [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
  set flops [chain_flops $chain]
  set best ""
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set from [lindex $flops [expr {$index - 1}]]
    set to [lindex $flops $index]
    set net [[$to findITerm SI] getNet]
    if {[wire_top_level $net] >= $limit} {
      continue
    }
    set cost [distance $point [inst_center $to]]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $from $to]
    }
  }
  if {$best eq ""} {
    error "eco: chain $chain has no link below $layer"
  }
  return [lrange $best 1 2]
}

# Clock net of the given flops nearest a point, driven by a clock buffer rather than a gate
proc nearest_clock_net {flops point} {
  set best ""
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "" || ![string match BUF* [$driver getName]]} {
      continue
    }
    set cost [distance $point [inst_center $flop]]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  if {$best eq ""} {
    error "eco: no buffered clock net among the chain's flops"
  }
  return [lindex $best 1]
}

# Sort the changed nets for routing, and take the wires off every net that lost a pin
# A net that only gained pins keeps its wire, and the router joins the new pins to it.
proc write_eco_lists {nets_file spares_file} {
  set block [ord::get_db_block]
  set out [open $nets_file w]
  puts $out "kind\tnet\tpins\tadded"
  foreach name [lsort [dict keys $::eco_changed]] {
    set net [$block findNet $name]
    set added [dict get $::eco_changed $name added]
    set lost [dict get $::eco_changed $name lost]
    set wire [$net getWire]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[dict get $::eco_changed $name new] || [llength $lost] > 0 || $wire eq "NULL"} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts $out "route\t$name\t$pins\t[join $added { }]"
    } else {
      puts $out "extend\t$name\t$pins\t[join $added { }]"
    }
  }
  close $out

  set out [open $spares_file w]
  foreach used $::eco_used {
    puts $out [join $used "\t"]
  }
  close $out
}

# List the cells and nets that keep dont_touch, which a DEF does not carry
proc write_dont_touch {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      puts $out "inst\t[$inst getName]"
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      puts $out "net\t[$net getName]"
    }
  }
  close $out
}

proc read_dont_touch {file} {
  set block [ord::get_db_block]
  set count 0
  set list [open $file]
  while {[gets $list line] >= 0} {
    lassign [split $line "\t"] kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
      error "eco: dont_touch $kind $name is missing"
    }
    $object setDoNotTouch 1
    incr count
  }
  close $list
  return $count
}
