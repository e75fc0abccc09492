# Spare cell groups

proc spare_name {group name} {
  return [format "%sg%02d_%s" $::spare_prefix $group $name]
}

proc is_spare {inst} {
  return [string match "${::spare_prefix}*" [$inst getName]]
}

# Find the bank columns as spans of touching macros, {xMin xMax yMin yMax} in database units
proc spare_bank_columns {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set columns {}
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box x0 x1 y0 y1
    if {[llength $columns] > 0 && $x0 <= [lindex $columns end 1]} {
      lassign [lindex $columns end] c0 c1 d0 d1
      lset columns end [list $c0 [expr {max($c1, $x1)}] [expr {min($d0, $y0)}] [expr {max($d1, $y1)}]]
    } else {
      lappend columns $box
    }
  }
  return $columns
}

# Lay out the group places, {x y} in database units
# Groups stand in a grid over each free span between the core's edges and the bank columns, no more than
# spare_pitch apart, and one stands in the channel above and one in the channel below each bank column,
# whose middle is out of the grid's reach.
proc spare_group_places {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($::macro_halo * $dbu)}]
  set pitch [expr {double($::spare_pitch) * $dbu}]
  set columns [spare_bank_columns]

  # Rows of the grid
  set height [expr {[$core yMax] - [$core yMin]}]
  set rows [expr {int(ceil($height / $pitch))}]
  set row_ys {}
  for {set row 0} {$row < $rows} {incr row} {
    lappend row_ys [expr {round([$core yMin] + ($row + 0.5) * $height / $rows)}]
  }

  # Free spans between the bank columns
  set spans {}
  set edge [$core xMin]
  foreach column $columns {
    lappend spans [list $edge [expr {[lindex $column 0] - $halo}]]
    set edge [expr {[lindex $column 1] + $halo}]
  }
  lappend spans [list $edge [$core xMax]]

  set places {}
  foreach span $spans {
    lassign $span x0 x1
    set width [expr {$x1 - $x0}]
    if {$width < $pitch / 4} {
      continue
    }
    set count [expr {int(ceil($width / $pitch))}]
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {round($x0 + ($index + 0.5) * $width / $count)}]
      foreach y $row_ys {
        lappend places [list $x $y]
      }
    }
  }

  # Channels above and below the columns
  foreach column $columns {
    lassign $column x0 x1 y0 y1
    set x [expr {($x0 + $x1) / 2}]
    lappend places [list $x [expr {($y1 + $halo + [$core yMax]) / 2}]]
    lappend places [list $x [expr {([$core yMin] + $y0 - $halo) / 2}]]
  }
  return $places
}

# Make one group at a place: its tie cells and its spares, inputs tied and outputs open
# The cells go in rows of about spare_group_width, centred on the place, for the legalizer to settle.
proc spare_make_group {group x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Tie cells
  set ties {}
  set cells {}
  foreach {value master} $::spare_tie_cells {
    set tie [odb::dbInst_create $block [$db findMaster $master] [spare_name $group tie_$value]]
    set net [odb::dbNet_create $block [spare_name $group $value]]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict set ties $value $net
    lappend cells $tie
  }

  # Spares
  foreach {master count value} $::spare_cells {
    set kind [string tolower [lindex [split $master x] 0]]
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
      error "no cell $master for the spares"
    }
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block $master_object [spare_name $group ${kind}_$index]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties $value]
        }
      }
      lappend cells $inst
    }
  }

  # Rows around the place
  set row_height [[[lindex $cells 0] getMaster] getHeight]
  set limit [expr {$::spare_group_width * $dbu}]
  set rows {{}}
  set used 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$used > 0 && $used + $width > $limit} {
      lappend rows {}
      set used 0
    }
    lset rows end [concat [lindex $rows end] [list $inst]]
    incr used $width
  }
  set row_y [expr {$y - [llength $rows] * $row_height / 2}]
  foreach row $rows {
    set width 0
    foreach inst $row {
      incr width [[$inst getMaster] getWidth]
    }
    set cell_x [expr {$x - $width / 2}]
    foreach inst $row {
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }
    incr row_y $row_height
  }
  return $cells
}

# Make every group
# Tie cells, logic spares and their nets are kept from repair. The flops are left free, since the tree builder
# stops on a flop that is kept. Their outputs are open and their inputs tied, so repair has no cause to touch
# them, and their places are fixed once legalized.
proc spare_make_groups {} {
  set block [ord::get_db_block]
  set group 0
  set count 0
  foreach place [spare_group_places] {
    lassign $place x y
    foreach inst [spare_make_group $group $x $y] {
      if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
      incr count
    }
    foreach value [dict keys $::spare_tie_cells] {
      [$block findNet [spare_name $group $value]] setDoNotTouch 1
    }
    incr group
  }
  global_connect
  puts "Made $group spare groups of [expr {$count / $group}] cells"
  return $group
}

# Fix the spares where the legalizer put them
proc spare_fix_places {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "Fixed $fixed spare cells in place"
}

# Sum the spares' area in um2, with their count and groups
proc spare_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set count 0
  set groups {}
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr count
      regexp "^${::spare_prefix}g(\\d+)_" [$inst getName] -> group
      dict set groups $group 1
    }
  }
  return [list $area $count [dict size $groups]]
}

# Keep the revision number's tie cells and their nets, both cells of each pair
proc keep_revision_ties {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::revision_tie_pattern [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr kept
  }
  if {$kept != $::revision_tie_count} {
    error "found $kept revision tie cells, not $::revision_tie_count"
  }
  puts "Kept $kept revision tie cells"
}
