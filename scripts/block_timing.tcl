# Routed block timing for the standalone constraints

source [file join [file dirname [info script]] .. flow settings.tcl]

# Load the routed netlist and its parasitics at one corner
proc load_block {corner netlist spef} {
  suppress_msg 1212
  foreach liberty [kit_liberty $corner] {
    read_liberty $liberty
  }
  read_verilog $netlist
  link_design $::design_name
  read_spef $spef
}

# Write the worst slacks of the block and of every port, in ps
# Each port's slack is the worst of the paths through it, so a changed port delay shows even where it sets no
# worst slack of the block.
proc slack_table {} {
  set rows {}
  lappend rows [list block setup [slack_text [worst_slack -max]]]
  lappend rows [list block hold [slack_text [worst_slack -min]]]
  lappend rows [list block slew_violations [sta::max_slew_violation_count]]
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    lappend rows [list $port setup [slack_text [get_property $object slack_max]]]
    lappend rows [list $port hold [slack_text [get_property $object slack_min]]]
  }
  return $rows
}

proc slack_text {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  return [format %.4f $value]
}

proc write_table {rows path} {
  set stream [open $path w]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
}
