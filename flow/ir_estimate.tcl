# Static drop estimate at placement

source [file join [file dirname [info script]] settings.tcl]
set start_db $layout_dir/2_place.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Price the cells by a flat activity and the macros by their budgets
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
set_power_activity -global -activity $ir_activity
report_power > $report_dir/ir_power.rpt
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $ir_macro_watts $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $ir_macro_watts $master]
  }
}

# Feed both nets over their M9 straps, as the block's pins
set_pdnsim_net_voltage -net VDD -voltage $ir_supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $report_dir/ir_$net.csv
}
