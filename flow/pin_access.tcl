# Pin access trial of one turned bank

source [file join [file dirname [info script]] settings.tcl]
set start_db $layout_dir/2_place.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
source $clock_layers_file
set_routing_layers -signal $signal_layers -clock $clock_trunk_bottom-$clock_trunk_top

# Keep only the nets on the trial bank's pins
# The other nets are removed from this scratch session alone, so the router works on the bank's
# 266 pins among the placed cells, and the saved placement stays as it was.
set bank [$block findInst $pin_access_bank]
if {$bank eq "NULL"} {
  error "no instance $pin_access_bank"
}
set kept {}
foreach iterm [$bank getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set kept [$net getName] 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $kept [$net getName]]} {
    continue
  }
  odb::dbNet_destroy $net
}
puts "Routing the [dict size $kept] nets of $pin_access_bank"

# Route them and count what is left
global_route -guide_file $report_dir/pin_access_guides.txt
detailed_route -output_drc $report_dir/pin_access_drc.rpt -droute_end_iter 20
set opens [check_wiring]
set report [open $report_dir/pin_access_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "Pin access trial: $violations violations, $opens wiring faults, on $pin_access_bank"
write_def $layout_dir/pin_access.def
