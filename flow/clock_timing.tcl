# Clock arrival and transitions on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set start_db [setting_from_env CLOCK_DB $layout_dir/final.odb]
set ::clock_tree_built 1

# Pick the corner, SS unless told otherwise
# A session holds one corner, so FF runs in a session of its own and writes only its transition table.
set clock_corner [setting_from_env CLOCK_CORNER SS]
if {$clock_corner eq "FF"} {
  set layout_corners {fast FF}
} elseif {$clock_corner ne "SS"} {
  error "CLOCK_CORNER is $clock_corner, not SS or FF"
}
source [file join [file dirname [info script]] setup.tcl]
set latency_file [setting_from_env CLOCK_LATENCY_FILE $report_dir/clock_latency.tsv]
set slew_file [setting_from_env CLOCK_SLEW_FILE $report_dir/clock_slew_$clock_corner.tsv]
file delete $slew_file

# Time the clocks on extracted wires, with the corner's grade derates
if {$clock_corner eq "SS"} {
  file delete $latency_file
  extract_for_timing final_clock
} else {
  set ::env(GRADE_ROLE) fast
  extract_for_timing final_clock_$clock_corner
}
set_propagated_clock [all_clocks]

# List each register and SRAM clock pin at SS; clock gates are no sinks
if {$clock_corner eq "SS"} {
  set output [open $latency_file.part w]
  puts $output "clock\tpin\tcell\tlate_ps\tearly_ps"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $name -clock_pins] {
      set cell [get_property [get_property $pin instance] ref_name]
      if {[string match ICG* $cell]} {
        continue
      }
      puts $output [format "%s\t%s\t%s\t%.2f\t%.2f" $name [get_full_name $pin] $cell \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  close $output
  file rename -force $latency_file.part $latency_file
  puts "clock_timing: wrote $latency_file"
}

# Collect every pin of each clock network
# The timer's own slew check holds clock pins to the data limit, so each pin is listed here instead.
set network {}
foreach pin [get_pins -hierarchical *] {
  foreach clock [get_property $pin clocks] {
    dict lappend network [get_name $clock] $pin
  }
}

# List the worst transition at each pin, rise or fall
set output [open $slew_file.part w]
puts $output "clock\tpin\tcell\tslew_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [get_property $clock sources]
  if {[dict exists $network $name]} {
    lappend pins {*}[dict get $network $name]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      set cell port
    } else {
      set cell [get_property [get_property $pin instance] ref_name]
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts $output [format "%s\t%s\t%s\t%.2f" $name [get_full_name $pin] $cell $slew]
  }
  puts "clock_timing: $name has [llength $pins] clock pins at $clock_corner"
}
close $output
file rename -force $slew_file.part $slew_file
puts "clock_timing: wrote $slew_file"

# List each SRAM's clock arrival with the worst setup slack of its two sides at SS, in the functional mode
# An SRAM's clock edge ends its address cycle and starts its read cycle, so a clock that comes early or late
# gives one side what it takes from the other. Both sides are listed for the clock report.
if {$clock_corner eq "SS"} {
  set sides_file [setting_from_env CLOCK_SIDES_FILE $report_dir/clock_macro_sides.tsv]
  set_case_analysis 0 [get_ports $scan_enable_port]
  set output [open $sides_file.part w]
  puts $output "sram\tcell\tclock\tlate_ps\taddress_slack_ps\tread_slack_ps"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set clock_pin ""
    set inputs {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[lindex [split [get_full_name $pin] /] end] eq $macro_clock_pin} {
        set clock_pin $pin
      } else {
        lappend inputs $pin
      }
    }
    if {$clock_pin eq ""} {
      error "clock_timing: [$inst getName] has no pin $macro_clock_pin"
    }
    set address [find_timing_paths -path_delay max -to $inputs -group_path_count 1 -endpoint_path_count 1]
    set read [find_timing_paths -path_delay max -from $cell -group_path_count 1 -endpoint_path_count 1]
    if {![llength $address] || ![llength $read]} {
      error "clock_timing: [$inst getName] has no timed path on its [expr {[llength $address] ? {read} : {address}}] side"
    }
    set clock_names [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    puts $output [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" [get_full_name $cell] [get_property $cell ref_name] \
      [join $clock_names ,] [get_property $clock_pin arrival_max_rise] \
      [get_property [lindex $address 0] slack] [get_property [lindex $read 0] slack]]
  }
  close $output
  file rename -force $sides_file.part $sides_file
  puts "clock_timing: wrote $sides_file"
}
