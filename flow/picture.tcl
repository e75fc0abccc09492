# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Draw the picture inside the GUI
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
