# Time the ECO layout at both corners, extracted as sign-off extracts

source [file join [file dirname [info script]] .. flow settings.tcl]
set start_db $layout_dir/final.odb
set layout_corners {slow SS fast FF}
source [file join [file dirname [info script]] .. flow setup.tcl]
extract_for_timing eco_timing
set summary [list [format "eco: %s" [mode_slacks]]]

# Show the worst paths through the ECO's cells
set eco_pins {}
set used [open $layout_dir/spares_used.tsv]
while {[gets $used line] >= 0} {
  lappend eco_pins [lindex [split $line "\t"] 0]
}
close $used
set_case_analysis 0 [get_ports $scan_enable_port]
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_limits.rpt
set over [llength [regexp -all -inline {VIOLATED} [read [set limits [open $report_dir/eco_limits.rpt]]]]]
close $limits
lappend summary "eco: $over pins over their slew or capacitance limit at SS, see eco_limits.rpt"
foreach inst $eco_pins {
  foreach kind {max min} {
    set paths [find_timing_paths -through [get_pins $inst/*] -path_delay $kind -group_path_count 1]
    foreach path $paths {
      lappend summary [format "%s %s: slack %.1f ps at %s" $inst $kind [expr {1e12 * [$path slack]}] \
        [get_full_name [$path pin]]]
    }
  }
}
set output [open $report_dir/eco_timing.rpt w]
puts $output [join $summary \n]
close $output
puts [join $summary \n]
