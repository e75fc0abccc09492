# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Draw the picture inside the GUI
# Label the north and south channels, the west column and the channel inside each slice, from the macros' places
proc label_channels {} {
  global block microns
  set columns {}
  set band_low {}
  set band_high {}
  foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set box [$instance getBBox]
    lappend columns [list [expr {[$box xMin] / double($microns)}] [expr {[$box xMax] / double($microns)}]]
    set band_low [expr {$band_low eq "" ? [$box yMin] : min($band_low, [$box yMin])}]
    set band_high [expr {$band_high eq "" ? [$box yMax] : max($band_high, [$box yMax])}]
  }
  set columns [lsort -unique -real -index 0 $columns]
  set core [$block getCoreArea]
  set core_low [expr {[$core yMin] / double($microns)}]
  set core_high [expr {[$core yMax] / double($microns)}]
  set core_west [expr {[$core xMin] / double($microns)}]
  set band_low [expr {$band_low / double($microns)}]
  set band_high [expr {$band_high / double($microns)}]
  set span_west [lindex $columns 0 0]
  set span_east [lindex $columns end 1]
  set span_middle [expr {($span_west + $span_east) / 2}]
  add_label -position [list $span_middle [expr {($band_high + $core_high) / 2}]] -anchor center -color yellow -size 10 \
    [format "north channel %.1f um" [expr {$core_high - $band_high}]]
  add_label -position [list $span_middle [expr {($core_low + $band_low) / 2}]] -anchor center -color yellow -size 10 \
    [format "south channel %.1f um" [expr {$band_low - $core_low}]]
  add_label -position [list [expr {($core_west + $span_west) / 2}] [expr {($band_low + $band_high) / 2}]] -anchor center \
    -color yellow -size 10 [format "west %.1f um" [expr {$span_west - $core_west}]]
  # A channel is a gap of more than the narrow-gap limit between two columns
  set slice 0
  foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    set gap [expr {[lindex $east 0] - [lindex $west 1]}]
    if {$gap < $::narrow_gap} continue
    set x [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
    set y [expr {($band_low + $band_high) / 2}]
    add_label -position [list $x [expr {$y + 2}]] -anchor "bottom center" -color yellow -size 9 "channel $slice"
    add_label -position [list $x [expr {$y - 2}]] -anchor "top center" -color yellow -size 9 [format "%.1f um" $gap]
    incr slice
  }
}

proc draw_picture {} {
  global block microns picture
  # Show the macros and the supply rails, and leave out the wires
  # Cells are too small to draw at this scale, so the M1 rails fill the rows and show the cell area.
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Layers/M1" color "#2a3a66"
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # Highlight the trunks of the clock ports
  # Trunk nets carry the clock tree's own routing rule, and a port's trunk nets end in the port's name. The
  # gated subtrees and the leaf nets are left out, since at this scale they cover the whole strip.
  set clock_ports {}
  foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] eq "CLOCK"} {
      lappend clock_ports [$port getName]
    }
  }
  set trunk_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    foreach name $clock_ports {
      if {[$net getName] eq $name || [string match *_$name [$net getName]]} {
        gui::highlight_net [$net getName] [lsearch -exact [lsort $clock_ports] $name]
        incr trunk_nets
      }
    }
  }
  # A placed layout has no tree yet
  if {$trunk_nets == 0} {
    puts "picture: no clock trunk to highlight"
  }

  # Label each bank by its instance name
  set banks 0
  foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    if {![regexp {g_(tag|key)_bank\\?\[(\d+)\\?\]} [$instance getName] -> kind index]} continue
    set box [$instance getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
    add_label -position [list $x $y] -anchor center -color white -size 11 "$kind $index"
    incr banks
  }
  if {$banks != 12} {
    error "found $banks banks, not 12"
  }

  # Highlight the stream ports' nets, which run from the north and south edges to their port buffers
  set die [$block getDieArea]
  set edge_ports 0
  foreach port [$block getBTerms] {
    set box [$port getBBox]
    if {[$box yMax] == [$die yMax]} {
      gui::highlight_net [[$port getNet] getName] 2
    } elseif {[$box yMin] == [$die yMin]} {
      gui::highlight_net [[$port getNet] getName] 3
    } else {
      continue
    }
    incr edge_ports
  }
  if {$edge_ports == 0} {
    error "no pins on the north or south edge"
  }

  # Mark the spare groups
  # Their cells are highlighted in red and each group's number stands above its middle.
  set spare_groups {}
  foreach instance [$block getInsts] {
    if {![regexp "^${::spare_prefix}g(\\d+)_" [$instance getName] -> group]} continue
    gui::highlight_inst [$instance getName] 4
    set box [$instance getBBox]
    dict lappend spare_groups [scan $group %d] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [$box yMax]]
  }
  dict for {group places} $spare_groups {
    set x 0.0
    set y 0.0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {max($y, [lindex $place 1])}]
    }
    add_label -position [list [expr {$x / [llength $places] / $microns}] [expr {$y / $microns + 0.5}]] \
      -anchor "bottom center" -color orange -size 8 $group
  }

  set die_width [expr {[$die xMax] / double($microns)}]
  set die_height [expr {[$die yMax] / double($microns)}]
  set middle [expr {$die_width / 2}]
  add_label -position [list $middle [expr {$die_height + 2}]] -anchor "bottom center" -color white -size 11 \
    "north (cyan): s_axis, tuples in"
  add_label -position [list $middle -2] -anchor "top center" -color white -size 11 \
    "south (magenta): m_axis, matches out"
  add_label -position [list 0 [expr {$die_height + 2}]] -anchor "bottom left" -color white -size 11 \
    "west: AHB, clocks, resets, scan"
  add_label -position [list $die_width -2] -anchor "top right" -color white -size 11 \
    "trunks: core_clk green, hclk yellow"
  if {[dict size $spare_groups] > 0} {
    add_label -position [list $die_width [expr {$die_height + 2}]] -anchor "bottom right" -color white -size 11 \
      "spare groups: red, numbered in orange"
  }

  # Name the channels and the west column, where the configuration asks for it
  if {$::picture_channel_labels} {
    label_channels
  }

  # Draw the die with a margin for the labels
  set margin 14
  save_image -width [setting_from_env PICTURE_WIDTH 900] \
    -area [list -4 -$margin [expr {$die_width + 4}] [expr {$die_height + $margin}]] $picture
  gui::hide
}

# Stop on any error with a failing status
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]

  set picture [file normalize $::env(PICTURE_FILE)]
  file delete $picture

  # Draw inside the GUI, since highlights and labels need it
  # The GUI runs the drawing and closes again, so the session goes on without a window.
  gui::show draw_picture false
  if {![file exists $picture]} {
    error "no picture written"
  }
} message]} {
  puts "picture: $message"
  exit 1
}
exit
