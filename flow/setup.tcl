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
foreach sdc $sdc_files {
  read_sdc $sdc
}

# Set wire values
source $rc_script
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_dont_use $dont_use_cells
