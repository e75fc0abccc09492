# Flat hold inside an engine under changed clock conditions

# Load the flat harness as the timing script does, up to its constraints
set ::env(HARNESS_VIEW) flat
set script [file join [file dirname [info script]] time_harness.tcl]
set stream [open $script]
set text [read $stream]
close $stream
set cut [string first "# Find the worst path of a set" $text]
if {$cut < 0} {
  puts "gap-trials: FAIL time_harness.tcl has changed"
  exit 1
}
set ::argv0 $script
info script $script
eval [string range $text 0 $cut-1]

set engine [lindex $engines 0]
set inside [get_cells [lsearch -all -inline -glob [lmap cell [all_registers -cells] { get_full_name $cell }] $engine/*]]
set root [get_pins $engine/clkbuf_0_core_clk/A]

proc trial {name} {
  set paths [find_timing_paths -path_delay min -from $::inside -to $::inside -group_path_count 1 -sort_by_slack]
  set path [lindex $paths 0]
  set line [format "gap-trials: %-44s hold %8.4f ps  root slew %6.2f ps  %s" $name [get_property $path slack] \
    [get_property $::root slew_max_rise] [get_full_name [get_property $path endpoint]]]
  puts $line
  lappend ::lines $line
}
set lines {}

# Time the harness as it stands
trial "as built"

# Time it without the common path credit
set sta_crpr_enabled 0
trial "no common path credit"
set sta_crpr_enabled 1

# Time it with a weak driver and a long wire at the engine's clock pin
replace_cell u_core_clk_block0 [get_lib_cells */BUFx2_ASAP7_75t_L]
set_load 40 [get_nets core_clk_engine0]
trial "BUFx2 and 40 fF at the clock pin"
replace_cell u_core_clk_block0 [get_lib_cells */BUFx8_ASAP7_75t_L]
set_load 0 [get_nets core_clk_engine0]

# Time it with the top's clock tree slower late than early by a further 5%
set top_clock_cells [get_cells {u_core_clk_root u_core_clk_branch* u_core_clk_block*}]
set_timing_derate -late -clock -cell_delay 1.15 $top_clock_cells
trial "top clock cells 1.15 late"

set stream [open $output w]
puts $stream [join $lines \n]
close $stream
