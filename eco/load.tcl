# Read the spliced ECO layout and write its database, netlist and chain report

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count
source [file join [file dirname [info script]] lib.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_dir/eco_spliced.def
set block [ord::get_db_block]
puts "eco-load: dont_touch on [read_dont_touch $layout_dir/eco_dont_touch.tsv] cells and nets, as the patch left them"

# Check that placement and supplies are as they were
check_placement -verbose -report_file_name $report_dir/final_legality.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/final_grid_$net.rpt
}

# Create the supply pins again, last, where the base layout has them
# A DEF lists them first, and the abstract lists pins in the order of the database, so it would differ from
# release 1.2's in their order alone.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set io [$bterm getIoType]
  set sig [$bterm getSigType]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType $sig
  $bterm setSpecial
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat $decap_cells $filler_cells] $layout_dir/final.v

# Report each chain's clock, length and last flop, the clock from the base layout's report
set base_report [open [setting_from_env ECO_BASE_CHAINS build/layout/reports/scan_chains.rpt]]
gets $base_report
set lines {}
while {[gets $base_report line] >= 0} {
  lassign $line chain clock
  set flops [chain_flops $chain]
  lappend lines [list $chain $clock [llength $flops] [string map {\\ {}} [[lindex $flops end] getName]]]
}
close $base_report
set report [open $report_dir/scan_chains.rpt w]
puts $report "chain clock length last"
foreach line $lines {
  puts $report [join $line " "]
}
close $report
puts "eco-load: chain 15 has [lindex [lindex $lines 15] 2] flops"
