# Schedar-HJE synthesis

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set out [setting SYNTH_OUT]
set top [setting SYNTH_TOP]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 4]

# Read the libraries
# Macros come last, because the first library sets the units and theirs are ns and pF.
puts "synth: reading libraries"
read_liberty [concat [setting SYNTH_LIBS] [setting SYNTH_MACRO_LIBS]]
set_dont_use [setting SYNTH_DONT_USE]
read_lef [setting SYNTH_LEFS]
flow_source [setting SYNTH_WIRE_RC]

# Read the design
puts "synth: reading $top"
set rtl_options {}
foreach parameter [setting SYNTH_PARAMETERS none] {
    if {$parameter ne "none"} { lappend rtl_options -parameter $parameter }
}
read_rtl -top $top {*}$rtl_options [setting SYNTH_FILES]

# Keep every register, as written
# The rtl check pairs registers by name and cannot follow registers that are joined or held as complements.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Price threshold voltages and leave room for layout
# Synthesis has no cap on a threshold's share, so the leakiest twin of each cell counts as this much larger.
# The extra derate lengthens register-to-register paths beyond the grade, for what placement and wires lose.
set_layout_estimate -figures [list leak_price [setting SYNTH_SLVT_PRICE] derate [setting SYNTH_EXTRA_DERATE]]

# Read the constraints
foreach folder [setting SYNTH_SDC_DIRS] {
    lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options [setting SYNTH_SDC]

# Keep the instantiated clock gates
# A gate whose enable is tied high would otherwise be dropped.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: keeping [llength $gates] clock gates"
if {[llength $gates]} { set_dont_touch $gates }

# Keep the revision number's tie cells, both cells of each bit's pair, so that a metal change can move a bit
set revision_ties [get_cells -hierarchical -filter "ref_name =~ TIE*" *u_revision*]
puts "synth: keeping [llength $revision_ties] revision tie cells"
if {[llength $revision_ties] != 8} { error "synth: expected 8 revision tie cells, found [llength $revision_ties]" }
set_dont_touch $revision_ties

# Synthesize
puts "synth: building the netlist"
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_check_types -violators > $out/electrical.txt

# Count instances
set counts [dict create instances 0 flip-flops 0 latches 0 buffers 0 inverters 0 clock_gates 0 tie_cells 0 macros 0 slvt 0]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    dict incr counts instances
    if {[get_property $cell is_macro] || [string match fakeram* $master]} {
        dict incr counts macros
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        dict incr counts flip-flops
    } elseif {[regexp {^(DHL|DLL)} $master]} {
        dict incr counts latches
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {[string match TIE* $master]} {
        dict incr counts tie_cells
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
    if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
}
set total [dict get $counts instances]
set slvt_percent [expr {$total ? 100.0 * [dict get $counts slvt] / $total : 0.0}]
set worst [worst_slack -max]
set results [open $out/results.txt]
regexp -line {^area (\S+)} [read $results] -> area
close $results

set report [open $out/counts.txt w]
puts $report "parameters [setting SYNTH_PARAMETERS none]"
dict for {name value} $counts { puts $report "$name $value" }
puts $report [format "slvt_percent %.2f" $slvt_percent]
puts $report [format "area_um2 %.1f" $area]
puts $report [format "setup_slack_ideal_clock_ps %.1f" $worst]
close $report
puts "synth: [dict get $counts instances] instances, [dict get $counts flip-flops] flip-flops,\
      [dict get $counts macros] macros, [format %.2f $slvt_percent]% SLVT, setup slack [format %.1f $worst] ps with ideal clocks"

# Hold the SLVT share to its cap
set cap [setting SYNTH_SLVT_MAX_PERCENT]
if {$slvt_percent > $cap} {
    puts stderr "synth: SLVT holds [format %.2f $slvt_percent]% of the instances, over the $cap% cap; raise SYNTH_SLVT_PRICE"
    exit 1
}
