# Route the ECO's nets with every other wire held

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count
set eco_top_layer [setting_from_env ECO_TOP_LAYER M5]

# Read the patched layout in a scratch session
# The router moves any wire that it owns, so every net but the ECO's is made special, with its wire as special
# wiring, and the router sees it only as an obstruction. The routed nets are spliced back into the patched layout.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/eco_patched.def
set block [ord::get_db_block]

# Read the nets to route
# A net that only gained pins keeps its wire as its own, and the router joins the new pins to it.
set routed {}
set lists [open $layout_dir/eco_nets.tsv]
gets $lists
while {[gets $lists line] >= 0} {
  lappend routed [lindex [split $line "\t"] 1]
}
close $lists

# Turn a net's wire into special wiring of the same shapes
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $routed} {
    continue
  }
  hold_net $net
  incr held
}
puts "eco-route: [llength $routed] nets to route, $held held as special wiring"

# Route below the held layers
set_routing_layers -signal M2-$eco_top_layer
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer $eco_top_layer -output_drc $report_dir/eco_route_drc.rpt \
  -verbose 1
write_def $layout_dir/eco_routed.def
