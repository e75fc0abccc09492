# Hand-off views of schedar_hje at one corner

source [file join [file dirname [info script]] settings.tcl]
set process $::env(VIEW_PROCESS)
set role $::env(VIEW_ROLE)
set view_dir $::env(VIEW_DIR)
set_thread_count $thread_count

# Load one corner alone
# With several corners loaded, a fast view would take the slow corner's clock-to-output and hide hold.
foreach liberty [kit_liberty $process] {
  read_liberty $liberty
}
read_db $layout_dir/final.odb

# Read the functional constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the model.
set ::env(GRADE_ROLE) $role
set ::clock_tree_built 1
source $rc_script
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_via_resistance
# Extract, and time with the parasitics read back from their SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design_name}_$process.spef
read_spef $view_dir/${design_name}_$process.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name ${design_name}_$process $view_dir/${design_name}_$process.lib

# Write the abstract once
# Each layer in use is obstructed over the whole block, since its own shapes alone left gaps on M3 to M7 that
# the chip's router could take. The pins sit on the block edge and stay reachable from outside.
if {$process eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
}
