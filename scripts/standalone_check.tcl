# Standalone constraints against the project's

source [file join [file dirname [info script]] block_timing.tcl]

set standalone $::env(STANDALONE_SDC)
set reference $::env(STANDALONE_SLACKS)
set tolerance 1.0
puts "standalone-check: $standalone against [file tail $reference]"

# Refuse anything but plain SDC
# A variable, a proc or a sourced file would need the project's folders or environment.
set plain_commands {
  set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_clock_gating_check set_sense set_propagated_clock
  set_input_delay set_output_delay set_driving_cell set_drive set_input_transition set_load
  set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing
  set_false_path set_multicycle_path set_max_delay set_min_delay group_path
  set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width
  set_ideal_network set_ideal_latency set_ideal_transition set_max_time_borrow
}
set stream [open $standalone]
set text [read $stream]
close $stream
set number 0
foreach line [split [string map [list "\\\n" " "] $text] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[string first "\$" $line] >= 0 || [lindex [split $line] 0] ni $plain_commands} {
    puts "standalone-check: FAIL not plain SDC: $line"
    exit 1
  }
}

# Time the block with the standalone file alone
foreach name {GRADE_SDC GRADE_ROLE SIGNOFF_ROLE SCAN_EN_FREE} {
  unset -nocomplain ::env($name)
}
load_block $::env(STANDALONE_CORNER) $::env(STANDALONE_NETLIST) $::env(STANDALONE_SPEF)
read_sdc $standalone
set measured {}
foreach row [slack_table] {
  dict set measured [lindex $row 0]\t[lindex $row 1] [lindex $row 2]
}

# Compare every row
# A port without a path gives INF, which must then match exactly.
proc finite {value} {
  expr {[string is double -strict $value] && ![string match -nocase *inf* $value] && ![string match -nocase *nan* $value]}
}

set stream [open $reference]
set rows [split [string trim [read $stream]] \n]
close $stream
if {[llength $rows] < 3} {
  puts "standalone-check: FAIL $reference holds no slacks"
  exit 1
}
set failures 0
set worst_gap 0.0
foreach row $rows {
  set fields [split $row \t]
  if {[llength $fields] != 3} {
    puts "standalone-check: FAIL unparsed line in $reference: $row"
    exit 1
  }
  lassign $fields object check expected
  set key $object\t$check
  if {![dict exists $measured $key]} {
    puts "standalone-check: FAIL $object $check missing"
    incr failures
    continue
  }
  set found [dict get $measured $key]
  dict unset measured $key
  if {$found eq $expected} {
  } elseif {[finite $expected] && [finite $found]} {
    set gap [expr {abs($found - $expected)}]
    set worst_gap [expr {max($worst_gap, $gap)}]
    if {$gap > $tolerance} {
      puts "standalone-check: FAIL $object $check [format %.4f $found] ps, project [format %.4f $expected] ps"
      incr failures
    }
  } elseif {$found ne $expected} {
    puts "standalone-check: FAIL $object $check $found, project $expected"
    incr failures
  }
  if {$object eq "block"} {
    puts "standalone-check: $check $found, project $expected"
  }
}
dict for {key found} $measured {
  puts "standalone-check: FAIL [string map {\t " "} $key] not in the project's table"
  incr failures
}

puts "standalone-check: [llength $rows] slacks, largest gap [format %.4f $worst_gap] ps"
if {$failures} {
  puts "standalone-check: FAIL $failures slacks differ by more than $tolerance ps"
  exit 1
}
puts "standalone-check: PASS"
