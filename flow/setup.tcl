# Layout session setup

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $layout_dir $report_dir

# Read the kit, at the slow corner alone or at slow and fast
if {[info exists layout_corners] && [llength $layout_corners] > 1} {
  define_corners {*}[dict keys $layout_corners]
  dict for {corner process} $layout_corners {
    foreach liberty [kit_liberty $process] {
      read_liberty -corner $corner $liberty
    }
  }
} else {
  foreach liberty $liberty_files {
    read_liberty $liberty
  }
}
if {[info exists start_db]} {
  read_db $start_db
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $netlist_file
  link_design $design_name
}

# Read the constraints at the slow corner
# scan_en stays free in layout sessions, so that shift paths are repaired too.
set ::env(SCAN_EN_FREE) 1
set ::env(GRADE_ROLE) slow
proc read_constraints {} {
  foreach sdc $::sdc_files {
    read_sdc $sdc
  }

  # Age the clock wires at both corners
  # Sign-off's fast grade derates late clock wires by 9.2% for aging, but a session holds one set of derates
  # and the layout reads the slow grade, so the flow read hold at FF about 4 ps above sign-off (run 009).
  # Setup at SS then counts the launch clock's wires 4% slower than sign-off does.
  if {[info exists ::layout_corners] && [llength $::layout_corners] > 1} {
    set_timing_derate -late -clock -net_delay $::flow_clock_net_derate
  }
}
read_constraints

# Set wire values
source $rc_script
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells

# Give the cut layers the kit's via resistance for extraction
# The technology LEF gives none, so extraction took every via as a short, and on clock and long nets with many
# stacks it read slews up to 250 ps and clock arrivals up to 150 ps below sign-off's.
set_via_resistance

# Repair hold in each mode in turn, with scan_en held as sign-off holds it
# Left free, scan_en's own paths miss setup by far, and hold repair then no longer guards setup.
proc repair_hold_in_modes {margin buffer_percent args} {
  set added 0
  foreach level {0 1} {
    set_case_analysis $level [get_ports $::scan_enable_port]
    set before [llength [[ord::get_db_block] getInsts]]
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent {*}$args
    incr added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
  }
  set_case_analysis 0 [get_ports $::scan_enable_port]
  return $added
}

# Extract the routed wires as sign-off does, and time with them
# Timing keeps its estimates until the parasitics are read back, so they pass through a SPEF file.
proc extract_for_timing {name} {
  read_spef [extract_with_openroad $::layout_dir/$name]
  read_constraints
}

proc mode_slacks {} {
  set slacks {}
  foreach {mode level} {func 0 shift 1} {
    set_case_analysis $level [get_ports $::scan_enable_port]
    dict set slacks $mode setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    dict set slacks $mode tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
    dict set slacks $mode hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  }
  unset_case_analysis [get_ports $::scan_enable_port]
  return $slacks
}
