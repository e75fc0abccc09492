# Block timed alone, for the flat harness

source [file join [file dirname [info script]] .. scripts block_timing.tcl]

set mode $::env(HARNESS_MODE)
set corner $::env(HARNESS_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set output $::env(HARNESS_OUT)
set standalone $handoff_dir/${design_name}_${mode}_$corner.sdc
file delete $output
puts "harness: alone $mode $corner with [file tail $standalone]"

# Time the block with its standalone constraints, as the project's own check does
foreach name {GRADE_SDC GRADE_ROLE SIGNOFF_ROLE SCAN_EN_FREE} {
  unset -nocomplain ::env($name)
}
load_block $corner $handoff_dir/${design_name}.v $handoff_dir/${design_name}_$corner.spef
read_sdc $standalone

proc worst_path {check arguments} {
  set paths [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$arguments]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  list [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set rows {}
proc row {args} {
  lappend ::rows [join $args \t]
  puts "harness: [join $args { }]"
}

# Time the paths inside the block, and the block with its ports
set inside [all_registers -cells]
foreach check {max min} name {setup hold} {
  set found [worst_path $check [list -from $inside -to $inside]]
  if {![llength $found]} {
    puts "harness: FAIL no $name path inside the block"
    exit 1
  }
  row inside $design_name $name {*}$found
}
report_checks -path_delay min -from $inside -to $inside -format full_clock_expanded -digits 4 \
  -fields {slew cap input_pins} > $output.hold.rpt
row block $design_name setup [format %.4f [worst_slack -max]]
row block $design_name hold [format %.4f [worst_slack -min]]

# Record the clock arrivals and slews at the root buffers
foreach clock {core_clk hclk} {
  set pin [get_pins clkbuf_0_$clock/A]
  row arrival [get_full_name $pin] [format %.4f [get_property $pin arrival_min_rise]] \
    [format %.4f [get_property $pin arrival_max_rise]] [format %.4f [get_property $pin slew_max_rise]]
}

set stream [open $output.part w]
puts $stream [join $rows \n]
close $stream
file rename -force $output.part $output
puts "harness: wrote $output"
