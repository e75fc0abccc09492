# Standalone constraints of one mode and corner

source [file join [file dirname [info script]] block_timing.tcl]

set mode $::env(STANDALONE_MODE)
set corner $::env(STANDALONE_CORNER)
set source_sdc $::env(STANDALONE_SOURCE)
set spef $::env(STANDALONE_SPEF)
set output $::env(STANDALONE_OUT)
# STANDALONE_RUN_SOURCE says where the run number is set, for a build other than release 1.2's
if {[info exists ::env(STANDALONE_RUN_SOURCE)] && $::env(STANDALONE_RUN_SOURCE) ne ""} {
  set run_source $::env(STANDALONE_RUN_SOURCE)
} else {
  set run_source "HANDOFF_RUN in flow/layout.mk"
}
set run $::env(STANDALONE_RUN)
if {![regexp {^[0-9]+$} $run]} {
  error "STANDALONE_RUN must be a run number, not '$run'"
}
file delete $output

load_block $corner $::env(STANDALONE_NETLIST) $spef

# Record every constraint that the project's files set
# Each SDC command is renamed and called through a recorder, which keeps its arguments and the file line
# that called it. Calls from inside procs are left out, since those belong to the port budget procs of sign-off.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_clock_gating_check set_sense set_propagated_clock
  set_input_delay set_output_delay set_driving_cell set_drive set_input_transition set_load
  set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing
  set_false_path set_multicycle_path set_max_delay set_min_delay group_path
  set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width
  set_ideal_network set_ideal_latency set_ideal_transition set_max_time_borrow
}
set records {}
proc record {command args} {
  set frame [info frame -1]
  if {[dict get $frame type] eq "source"} {
    set file [file normalize [dict get $frame file]]
    if {$file in $::recorded_files} {
      lappend ::records [list $command $file [dict get $frame line] $args]
    }
  }
  tailcall ::recorded::$command {*}$args
}
namespace eval recorded {}
foreach command $sdc_commands {
  rename ::$command ::recorded::$command
  interp alias {} ::$command {} record $command
}

# Read the project's constraints as the routed layout's sessions do
set ::env(GRADE_ROLE) $::env(STANDALONE_ROLE)
set ::clock_tree_built 1
set recorded_files [list [file normalize $source_sdc] [file normalize $::env(GRADE_SDC)]]
source $source_sdc
set_propagated_clock [all_clocks]

# Keep the project's slacks for the check
write_table [slack_table] $::env(STANDALONE_SLACKS)
puts "standalone: $mode $corner setup [worst_slack -max] hold [worst_slack -min]"

# Write object lists as the commands that find them
# A whole bus becomes one pattern, so that the lists stay short.
proc object_words {value} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $value 0] -> type]} {
    if {$value eq $::design_name} {
      return {[current_design]}
    }
    return [list $value]
  }
  set names {}
  foreach object $value {
    if {![regexp {_p_(\w+)$} $object -> other] || $other ne $type} {
      error "mixed object list in a constraint: $value"
    }
    lappend names [get_property $object full_name]
  }
  switch $type {
    Port { return [finder get_ports [bus_patterns $names]] }
    Pin { return [finder get_pins [lsort -dictionary $names]] }
    Clock { return [finder get_clocks $names] }
    Instance { return [finder get_cells [lsort -dictionary $names]] }
    Net { return [finder get_nets [lsort -dictionary $names]] }
    LibertyCell { return [finder get_lib_cells [lmap name $names { string cat */ [lindex [split $name /] end] }]] }
  }
  error "no SDC words for an object of type $type"
}

proc finder {command names} {
  if {[llength $names] == 1 && [regexp {^[\w./*]+$} [lindex $names 0]]} {
    return "\[$command [lindex $names 0]\]"
  }
  return "\[$command {[join $names]}\]"
}

# Break a long line at spaces, with a backslash at the end of each part
proc wrapped {line} {
  set parts {}
  set part ""
  foreach word [split $line " "] {
    if {$part ne "" && [string length "$part $word"] > 110} {
      lappend parts "$part \\"
      set part "    $word"
    } elseif {$part eq ""} {
      set part $word
    } else {
      append part " $word"
    }
  }
  lappend parts $part
  return [join $parts \n]
}

proc bus_patterns {names} {
  set words {}
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      lappend words $name
    }
  }
  dict for {bus bits} $buses {
    set width [llength [get_ports -quiet "$bus\[*\]"]]
    if {[llength [lsort -unique $bits]] == $width} {
      lappend words "$bus\[*\]"
    } else {
      foreach bit [lsort -integer $bits] {
        lappend words "$bus\[$bit\]"
      }
    }
  }
  return $words
}

# Resolve a port delay that counts from a register's clock pin
# OpenSTA adds the clock's arrival at the reference pin, early for -min and late for -max, to an input delay,
# and to the required time at an output. The plain delay from the clock port holds the same figure.
proc resolve_reference {command words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return [list $words]
  }
  set pin [lindex $words $at+1]
  set pin_name [get_property $pin full_name]
  set words [lreplace $words $at $at+1]
  if {"-clock_fall" in $words || "-fall" in $words || "-rise" in $words} {
    error "$command: a reference pin with an edge option is not resolved"
  }
  set sides [lmap side {min max} { if {"-$side" in $words} { set side } else continue }]
  if {![llength $sides]} {
    set sides {min max}
  }
  set delay_at [delay_position $words]
  set lines {}
  foreach side $sides {
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival]} {
      error "$command: no clock arrives at $pin_name"
    }
    dict set ::reference_arrivals $pin_name $side $arrival
    set clock [lindex $words [lsearch -exact $words -clock]+1]
    if {[regexp {_p_Clock$} $clock]} {
      set clock [get_property $clock full_name]
    }
    dict set ::reference_arrivals $pin_name clock $clock
    set delay [lindex $words $delay_at]
    set resolved [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set line [lreplace $words $delay_at $delay_at [format %.4f $resolved]]
    if {"-$side" ni $line} {
      set line [linsert $line 0 -$side]
    }
    lappend lines $line
  }
  return $lines
}

proc delay_position {words} {
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-clock}} {
      incr index
    } elseif {[string is double -strict $word]} {
      return $index
    }
  }
  error "no delay value in $words"
}

# Read each file's comments, to carry them over beside the commands they stand above
proc comment_blocks {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set blocks {}
  set block {}
  set header 1
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {[string match #* $text]} {
      lappend block [list $number [string trimleft $line]]
      continue
    }
    # The file's own title block is replaced by the generated one
    if {[llength $block] && !$header} {
      lappend blocks [list [lindex $block 0 0] $number $block]
    }
    if {$text eq "" && $header && [llength $block]} {
      set header 0
    } elseif {$text ne ""} {
      set header 0
    }
    set block {}
  }
  return $blocks
}

proc covered_blocks {blocks records file} {
  set lines [lmap record $records { if {[lindex $record 1] eq $file} { lindex $record 2 } else continue }]
  set kept {}
  for {set index 0} {$index < [llength $blocks]} {incr index} {
    lassign [lindex $blocks $index] first owner block
    set next [expr {$index + 1 < [llength $blocks] ? [lindex $blocks $index+1 0] : 1e9}]
    foreach line $lines {
      if {$line >= $owner && $line < $next} {
        lappend kept [list $first $block]
        break
      }
    }
  }
  return $kept
}

# Write the file
set reference_arrivals {}
set body {}
set blocks {}
foreach file $recorded_files {
  dict set blocks $file [covered_blocks [comment_blocks $file] $records $file]
}
set last_line {}
foreach record $records {
  lassign $record command file line arguments
  set previous [expr {[dict exists $last_line $file] ? [dict get $last_line $file] : 0}]
  foreach kept [dict get $blocks $file] {
    lassign $kept first block
    if {$first > $previous && $first < $line} {
      lappend body ""
      foreach comment $block {
        lappend body [lindex $comment 1]
      }
    }
  }
  dict set last_line $file $line
  foreach resolved [resolve_reference $command $arguments] {
    lappend body [wrapped [join [concat $command [lmap argument $resolved { object_words $argument }]]]]
  }
}

set stream [open $output w]
puts $stream "# Schedar-HJE $mode mode at $corner, standalone, of run $run ($run_source)"
puts $stream "# Generated by make handoff with scripts/standalone_sdc.tcl from [file tail $source_sdc] and the grade,"
puts $stream "# with the port delays resolved on the routed layout and [file tail $spef]. Change the sources, not"
puts $stream "# this file."
puts $stream "#"
puts $stream "# Each port delay counts from the clock's edge at its port. It holds the port's budget plus the clock's"
puts $stream "# arrival at the register nearest the mean arrival, late for -max and early for -min, added at an input"
puts $stream "# and taken off at an output. The arrivals at $corner are:"
dict for {pin sides} $reference_arrivals {
  puts $stream [format "#   %s at %s, %.4f ps early and %.4f ps late" [dict get $sides clock] $pin \
    [dict get $sides min] [dict get $sides max]]
}
puts $stream ""
puts $stream "# Set the units"
puts $stream "set_units -time ps -capacitance fF"
puts $stream [join $body \n]
puts $stream ""
puts $stream "# Time the routed clock trees"
puts $stream "set_propagated_clock \[all_clocks\]"
close $stream
puts "standalone: wrote $output with [llength $records] commands"
