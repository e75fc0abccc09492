# Picture of the ECO: its nets and the spares that it used

source [file join [file dirname [info script]] .. flow settings.tcl]

proc draw_picture {} {
  global block microns picture

  # Show the cell rows and the M2 to M5 wires of the ECO's nets alone
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Layers/M1" color "#2a3a66"
  foreach layer {M2 M3 M4 M5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # Highlight the nets routed whole in yellow and the extended ones in cyan
  set lists [open $::env(ECO_NETS)]
  gets $lists
  set shown 0
  while {[gets $lists line] >= 0} {
    lassign [split $line "\t"] kind name
    gui::highlight_net $name [expr {$kind eq "route" ? 1 : 2}]
    incr shown
  }
  close $lists

  # Mark the used spares in red and the free ones of their groups in blue
  set used [open $::env(ECO_SPARES)]
  set used_names {}
  while {[gets $used line] >= 0} {
    lappend used_names [lindex [split $line "\t"] 0]
  }
  close $used
  set area ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${::spare_prefix}g*" $name]} continue
    if {$name in $used_names} {
      gui::highlight_inst $name 4
      set box [$inst getBBox]
      if {$area eq ""} {
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign $area x0 y0 x1 y1
      set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      gui::highlight_inst $name 7
    }
  }
  if {$shown == 0 || [llength $used_names] == 0} {
    error "no ECO nets or used spares to show"
  }

  # Frame the used spares and the nets around them in a square
  lassign $area x0 y0 x1 y1
  set half [expr {(max($x1 - $x0, $y1 - $y0) / 2.0 + 12 * $microns) / $microns}]
  set x [expr {($x0 + $x1) / 2.0 / $microns}]
  set y [expr {($y0 + $y1) / 2.0 / $microns}]
  set x0 [expr {$x - $half}]
  set y0 [expr {$y - $half}]
  set x1 [expr {$x + $half}]
  set y1 [expr {$y + $half}]
  add_label -position [list $x0 [expr {$y1 + 0.5}]] -anchor "bottom left" -color white -size 11 \
    "ECO nets: yellow routed whole, cyan extended; spares: red used, blue free"
  save_image -width [setting_from_env PICTURE_WIDTH 900] -area [list $x0 [expr {$y0 - 1}] $x1 [expr {$y1 + 3}]] $picture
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
  gui::show draw_picture false
  if {![file exists $picture]} {
    error "no picture written"
  }
} message]} {
  puts "picture: $message"
  exit 1
}
exit
