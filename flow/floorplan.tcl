# Floorplan of schedar_hje

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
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

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core from the synthesized area
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_width_over_height)}]
set core_width [expr {$core_width_over_height * $core_height}]
set tag_master [[lindex $tag_banks 0] getMaster]
set key_master [[lindex $key_banks 0] getMaster]
set tag_width [microns [$tag_master getHeight]]
set tag_height [microns [$tag_master getWidth]]
set key_width [microns [$key_master getHeight]]
set key_height [microns [$key_master getWidth]]
set macro_row_length [expr {max(4 * $tag_width, 8 * $key_width)}]
if {$core_width < $macro_row_length + $west_column_min} {
  puts "Core width [format %.1f $core_width] um is widened to hold the macro rows"
  set core_width [expr {$macro_row_length + $west_column_min}]
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
puts [format "Cell area %.1f um2, macro area %.1f um2, at %.0f%% a core of %.1f um2" \
  $cell_area $macro_area [expr {100 * $core_utilization}] $core_area]
puts [format "Core %.3f um by %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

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

# Find how far a macro's first signal pin lies off the M4 and M5 tracks
# place_macro cannot snap a turned macro, so its pins are put on the horizontal M4 tracks of their
# own layer and on the vertical M5 tracks above them here.
proc track_offsets {inst} {
  set offsets {}
  foreach {layer_name axis} {M5 X M4 Y} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set pattern [$grid getGridPattern$axis 0]
    set origin [microns [lindex $pattern 0]]
    set pitch [microns [lindex $pattern 2]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set box [$iterm getBBox]
        set low [expr {$axis eq "X" ? [$box xMin] : [$box yMin]}]
        set high [expr {$axis eq "X" ? [$box xMax] : [$box yMax]}]
        set offset [expr {fmod([microns [expr {($low + $high) / 2}]] - $origin, $pitch)}]
        lappend offsets [expr {$offset < 0 ? $offset + $pitch : $offset}] $pitch
        break
      }
    }
  }
  return $offsets
}

# Move a row of macros onto the tracks, west and down, or up where it sits on the core edge
proc snap_to_tracks {insts up} {
  lassign [track_offsets [lindex $insts 0]] x_offset x_pitch y_offset y_pitch
  set dx [expr {-round($x_offset * $::dbu)}]
  if {$up} {
    set dy [expr {round(fmod($y_pitch - $y_offset, $y_pitch) * $::dbu)}]
  } else {
    set dy [expr {-round($y_offset * $::dbu)}]
  }
  foreach inst $insts {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] + $dx}] [expr {[lindex $location 1] + $dy}]
    $inst setPlacementStatus FIRM
  }
}

# Place the tag row along the north edge, pins south
set row_start [expr {$core_urx - 4 * $tag_width}]
set tag_y [expr {$core_ury - $tag_height}]
foreach bank $tag_bank_order {
  set inst [lindex $tag_banks $bank]
  set slot [lsearch $tag_bank_order $bank]
  place_macro -macro_name [$inst getName] -orientation $tag_orientation -exact \
    -location [list [expr {$row_start + $slot * $tag_width}] $tag_y]
}
snap_to_tracks $tag_banks 0

# Place two key banks under each tag bank, pins north
set key_y $core_lly
foreach bank $tag_bank_order {
  set slot [lsearch $tag_bank_order $bank]
  foreach half {0 1} {
    set inst [lindex $key_banks [expr {2 * $bank + $half}]]
    place_macro -macro_name [$inst getName] -orientation $key_orientation -exact \
      -location [list [expr {$row_start + $slot * $tag_width + $half * $key_width}] $key_y]
  }
}
snap_to_tracks $key_banks 1

# Give each macro its halo
# The halo is the same on all sides, because the row cutter reads it in the macro's own frame and the
# grid builder in the die's.
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst [concat $tag_banks $key_banks] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Block gaps too narrow for tapped rows
proc block_narrow_gaps {banks} {
  set boxes [lsort -integer -index 0 [lmap inst $banks {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  set core [$::block getCoreArea]
  set edge [$core xMin]
  foreach box [concat $boxes [list [list [$core xMax] 0 0 0]]] {
    set gap [microns [expr {[lindex $box 0] - $edge}]]
    if {$gap > 0 && $gap < $::narrow_gap} {
      set reference [lindex $boxes 0]
      create_blockage -region [list [microns $edge] [microns [lindex $reference 1]] \
        [microns [lindex $box 0]] [microns [lindex $reference 3]]]
      puts [format "Blocked a gap of %.3f um at x = %.3f um" $gap [microns $edge]]
    }
    set edge [expr {max($edge, [lindex $box 2])}]
  }
}
block_narrow_gaps $tag_banks
block_narrow_gaps $key_banks

# Keep room for hold buffers in front of the pins
set row_end [expr {$core_urx}]
set tag_band_top [expr {$tag_y - $macro_halo}]
create_blockage -max_density $buffer_band_density -region [list \
  $row_start [expr {$tag_band_top - $buffer_band}] $row_end $tag_band_top]
set key_band_bottom [expr {$key_y + $key_height + $macro_halo}]
create_blockage -max_density $buffer_band_density -region [list \
  $row_start $key_band_bottom $row_end [expr {$key_band_bottom + $buffer_band}]]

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
