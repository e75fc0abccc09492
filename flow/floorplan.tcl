# Floorplan of schedar_hje

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]

# Keep the revision number's tie cells from every later repair
keep_revision_ties

set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Find the banks by master, in bank order
proc banks_of {master_name} {
  set banks {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      regexp {\[(\d+)\\?\]} [$inst getName] -> index
      lappend banks [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
}
set tag_banks [banks_of $tag_macro]
set key_banks [banks_of $key_macro]
if {[llength $tag_banks] != 4 || [llength $key_banks] != 8} {
  error "expected 4 $tag_macro and 8 $key_macro, found [llength $tag_banks] and [llength $key_banks]"
}

# Sum the cell and macro areas, with scan flops in place of the flops they replace
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_flop_map [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_flop_map [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core from the synthesized area
# Each tag bank stands upright in a slice of the strip as wide as the bank is tall, with its two key
# banks stacked in a column at the slice's far side and the bank's logic in the channel between.
set tag_master [[lindex $tag_banks 0] getMaster]
set key_master [[lindex $key_banks 0] getMaster]
set column_width [microns [$tag_master getWidth]]
set column_height [microns [$tag_master getHeight]]
set key_height [microns [$key_master getHeight]]
# A configuration may give its own slice width, and hold the aspect ratio, so that a core too narrow for the
# slices and the west column stops the floorplan instead of being widened.
if {$slice_width eq ""} {
  set slice_width $column_height
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_width_over_height)}]
set core_width [expr {$core_width_over_height * $core_height}]
if {$core_width < 4 * $slice_width + $west_column_min} {
  if {$core_aspect_held} {
    error [format "a core of %.1f um by %.1f um at %g:1 cannot hold four slices of %.1f um and a west column of %.1f um" \
      $core_width $core_height $core_width_over_height $slice_width $west_column_min]
  }
  puts [format "Core width %.1f um is widened to hold the four slices" $core_width]
  set core_width [expr {4 * $slice_width + $west_column_min}]
}
set stack_height [expr {max($column_height, 2 * $key_height + $key_stack_gap)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Take the outline from an abstract instead, where a grade keeps another release's place in the chip
# The abstract gives the die, and the core keeps the margin all round. Utilization then follows the cells.
if {[info exists outline_lef] && $outline_lef ne ""} {
  set outline_file [open $outline_lef]
  set outline_text [read $outline_file]
  close $outline_file
  if {![regexp -line {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $outline_text -> die_width die_height]} {
    error "$outline_lef gives no SIZE"
  }
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  foreach {name length step} [list width $core_width $site_width height $core_height $row_height] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
      error [format "the core %s of %.3f um from %s is not a whole number of %.3f um steps" $name $length $outline_lef $step]
    }
  }
  puts [format "Outline from %s: die %.3f um by %.3f um" $outline_lef $die_width $die_height]
}

# Share the height left over the bank columns between the north and south channels
set channels_height [expr {$core_height - $stack_height}]
if {$north_channel_height ne ""} {
  set north_channel $north_channel_height
} else {
  set north_channel [expr {$north_channel_share * $channels_height}]
}
set south_channel [expr {$channels_height - $north_channel}]
if {min($north_channel, $south_channel) < $channel_min} {
  error [format "channels of %.2f um and %.2f um are below %.2f um" $north_channel $south_channel $channel_min]
}
puts [format "Cell area %.1f um2, macro area %.1f um2, at %.0f%% a core of %.1f um2" \
  $cell_area $macro_area [expr {100 * $core_utilization}] $core_area]
puts [format "Core %.3f um by %.3f um, utilization %.1f%%, channels %.2f um north and %.2f um south" \
  $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $north_channel $south_channel]
puts [format "Slices %.2f um wide, west column %.2f um" $slice_width [expr {$core_width - 4 * $slice_width}]]

# Make the die and rows
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $tracks_script

set column_y [expr {$core_ury - $north_channel - $column_height}]

# Place a tag bank and its two key banks in each slice, in ring order
set bank_span_start [expr {$core_urx - 4 * $slice_width}]
foreach bank $tag_bank_order {
  set slice_x [expr {$bank_span_start + [lsearch $tag_bank_order $bank] * $slice_width}]
  place_macro -macro_name [[lindex $tag_banks $bank] getName] -orientation $tag_orientation -exact \
    -location [list $slice_x $column_y]
  set key_x [expr {$slice_x + $slice_width - $column_width}]

  # Part the stacked key banks by a few M4 tracks
  # Abutted, the top pin of the lower bank has no way in that keeps its spacing to the upper bank.
  foreach half {0 1} {
    set key_y [expr {$column_y + $half * $key_height - (1 - $half) * $key_stack_gap}]
    place_macro -macro_name [[lindex $key_banks [expr {2 * $bank + $half}]] getName] \
      -orientation $key_orientation -exact -location [list $key_x $key_y]
  }
}

# Lower the columns until their pins lie on the M4 tracks
# place_macro -exact does not snap, and a pin off its track has no way in.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
foreach iterm [[lindex $tag_banks 0] getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
}
set drop [expr {($pin_y - $m4_origin) % $m4_pitch}]
foreach inst [concat $tag_banks $key_banks] {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - $drop}]
  $inst setPlacementStatus FIRM
}
set column_y [expr {$column_y - [microns $drop]}]

# Give each macro its halo
# The halo is the same on all sides, because the row cutter reads it in the macro's own frame and the
# grid builder in the die's.
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst [concat $tag_banks $key_banks] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Block gaps between columns too narrow for tapped rows
set columns [lsort -unique -integer -index 0 [lmap inst [concat $tag_banks $key_banks] {
  set box [$inst getBBox]
  list [$box xMin] [$box xMax]
}]]
set core [$block getCoreArea]
set edge [$core xMin]
foreach column [concat $columns [list [list [$core xMax] [$core xMax]]]] {
  set gap [microns [expr {[lindex $column 0] - $edge}]]
  if {$gap > 0 && $gap < $narrow_gap} {
    create_blockage -region [list [microns $edge] $column_y [microns [lindex $column 0]] \
      [expr {$column_y + $column_height}]]
    puts [format "Blocked a gap of %.3f um at x = %.3f um" $gap [microns $edge]]
  }
  set edge [expr {max($edge, [lindex $column 1])}]
}

# Keep room for hold buffers in front of the pins
foreach inst [concat $tag_banks $key_banks] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq $tag_orientation} {
    set band_x [expr {[microns [$box xMax]] + $macro_halo}]
  } else {
    set band_x [expr {[microns [$box xMin]] - $macro_halo - $buffer_band}]
  }
  create_blockage -max_density $buffer_band_density -region [list \
    $band_x [microns [$box yMin]] [expr {$band_x + $buffer_band}] [microns [$box yMax]]]
}

# Cut rows under the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid and the pins
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Replace flops by scan flops
scan_replace_flops

# Write the floorplan
write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
