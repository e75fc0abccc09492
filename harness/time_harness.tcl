# Flat harness timing at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]

set view $::env(HARNESS_VIEW)
set mode $::env(HARNESS_MODE)
set corner $::env(HARNESS_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set harness_dir $::env(HARNESS_DIR)
set output $::env(HARNESS_OUT)
set roles {SS slow TT typical FF fast}
if {$view ni {flat model} || ![dict exists $roles $corner]} {
  puts "harness: FAIL view '$view' or corner '$corner' unknown"
  exit 1
}
file delete $output
puts "harness: $view $mode $corner"

# Load the kit and the engines, one corner alone
# With several corners loaded, the views' clock-to-output and the latencies of the corners mix.
suppress_msg 1212
foreach liberty [kit_liberty $corner] {
  read_liberty $liberty
}
if {$view eq "flat"} {
  read_verilog $handoff_dir/${design_name}.v
} else {
  read_liberty $handoff_dir/${design_name}_$corner.lib
}
read_verilog $harness_dir/harness.v
link_design schedar_harness

# Read each engine's parasitics, then the top's
# A net is timed with the parasitics of its driver's level, so in the flat view the top nets into the engines
# carry the engines' own input wires as well (ports_CORNER.spef).
set engines [lsort -dictionary [lmap cell [get_cells u_engine*] { get_full_name $cell }]]
if {$view eq "flat"} {
  foreach engine $engines {
    read_spef -path $engine $handoff_dir/${design_name}_$corner.spef
  }
}
read_spef $harness_dir/harness.spef
if {$view eq "flat"} {
  read_spef $harness_dir/ports_$corner.spef
}

# Read the constraints
set ::env(GRADE_ROLE) [dict get $roles $corner]
read_sdc [file join [file dirname [info script]] harness.sdc]

# Find the worst path of a set, as its slack and its two ends
proc worst_path {check arguments} {
  set paths [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$arguments]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  list [format %.4f [get_property $path slack]] $start $end
}

set rows {}
proc row {args} {
  lappend ::rows [join $args \t]
  puts "harness: [join $args { }]"
}

# Time the paths inside each engine
# Both ends must lie in the engine: its registers and SRAMs.
if {$view eq "flat"} {
  set registers [all_registers -cells]
  foreach engine $engines {
    set inside [lsearch -all -inline -glob [lmap cell $registers { get_full_name $cell }] $engine/*]
    if {![llength $inside]} {
      puts "harness: FAIL no registers inside $engine"
      exit 1
    }
    set inside [get_cells $inside]
    foreach check {max min} name {setup hold} {
      set found [worst_path $check [list -from $inside -to $inside]]
      if {![llength $found]} {
        puts "harness: FAIL no $name path inside $engine"
        exit 1
      }
      row inside $engine $name {*}$found
    }
  }
}

# Time each port group from or to its top registers
set stream [open $harness_dir/registers.tsv]
gets $stream
set groups {}
while {[gets $stream line] >= 0} {
  lassign [split $line \t] engine port direction group clock register
  dict lappend groups [list $group $direction $clock] $register
}
close $stream

# An input that also reaches registers of the other clock gets a row of its own for them
dict for {key names} $groups {
  lassign $key group direction own_clock
  # scan_en is held by case analysis in both modes, so it starts no path
  if {$group eq "scan_en"} {
    continue
  }
  set cells [get_cells $names]
  foreach check {max min} name {setup hold} {
    if {$direction eq "output"} {
      set found [worst_path $check [list -to $cells]]
      row group $group $name {*}[expr {[llength $found] ? $found : {none - -}}]
      continue
    }
    foreach clock {core_clk hclk} {
      set found [worst_path $check [list -from $cells -to [get_clocks $clock]]]
      if {$clock eq $own_clock} {
        row group $group $name {*}[expr {[llength $found] ? $found : {none - -}}]
      } elseif {[llength $found]} {
        row group "$group to $clock" $name {*}$found
      }
    }
  }
}

# Record the clock arrivals and slews at the engines' clock roots and at two top registers
# In the flat view the root buffer inside each engine stands for its clock pin, which as a hierarchical pin
# carries no arrival.
proc arrival_row {pin} {
  row arrival [get_full_name $pin] [format %.4f [get_property $pin arrival_min_rise]] \
    [format %.4f [get_property $pin arrival_max_rise]] [format %.4f [get_property $pin slew_max_rise]]
}
foreach clock {core_clk hclk} {
  foreach engine $engines {
    if {$view eq "flat"} {
      arrival_row [get_pins $engine/clkbuf_0_$clock/A]
    } else {
      arrival_row [get_pins $engine/$clock]
    }
  }
}
foreach name {launch_e0_s_axis_tdata_0 launch_e0_hwdata_0} {
  arrival_row [get_pins $name/CLK]
}

# Keep the worst hold path inside the first engine, with its clock paths
if {$view eq "flat"} {
  set inside [get_cells [lsearch -all -inline -glob [lmap cell $registers { get_full_name $cell }] \
    [lindex $engines 0]/*]]
  report_checks -path_delay min -from $inside -to $inside -format full_clock_expanded -digits 4 \
    -fields {slew cap input_pins} > $output.hold.rpt
}

# Record the worst of the whole harness
row whole setup [format %.4f [worst_slack -max]]
row whole hold [format %.4f [worst_slack -min]]

set stream [open $output.part w]
puts $stream [join $rows \n]
close $stream
file rename -force $output.part $output
puts "harness: wrote $output"
