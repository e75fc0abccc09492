# Clock arrival at every sink of the routed layout

source [file join [file dirname [info script]] settings.tcl]
set start_db [setting_from_env CLOCK_DB $layout_dir/final.odb]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set latency_file [setting_from_env CLOCK_LATENCY_FILE $report_dir/clock_latency.tsv]
file delete $latency_file

# Time the clocks on extracted wires at SS, with the grade's derates
extract_for_timing final_clock
set_propagated_clock [all_clocks]

# List each register and SRAM clock pin; clock gates are no sinks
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
