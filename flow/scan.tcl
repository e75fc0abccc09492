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

proc connect_chain {chain flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "$::scan_in_port\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # Take the output off its tie cell and onto the last flop
  set scan_out [$block findBTerm "$::scan_out_port\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$old ne "NULL" && $old ne "" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > 0} {
      break
    }
    set driver [net_driver $old]
    odb::dbNet_destroy $old
    set old ""
    if {$driver ne ""} {
      set inst [$driver getInst]
      set input [single_input $inst]
      set old [expr {$input eq "" ? "" : [$input getNet]}]
      odb::dbInst_destroy $inst
    }
  }
}

proc scan_stitch_chains {} {
  set block [ord::get_db_block]

  # Sort the scan flops by clock domain
  set domains {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $::scan_domains $clock]} {
      error "scan flop [$inst getName] is clocked from '$clock', which has no chains"
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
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

  # Report the chains
  set report [open $::report_dir/scan_chains.rpt w]
  puts $report "chain clock length last"
  foreach line $summary {
    puts $report [join $line " "]
  }
  close $report
  puts "Stitched $chain chains: [join [lmap line $summary {lindex $line 2}] { }] flops"
}
