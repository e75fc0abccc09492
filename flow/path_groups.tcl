# Setup paths by group, on a stage's layout at SS
# Every endpoint's worst path in the functional mode goes into one group, by the first rule that it meets:
#   port      starts at a stream input or core_rst_n, or ends at a stream output (the stream port cones)
#   address   ends at an SRAM input: the tag banks' address cycle (2) or the key banks' (4)
#   read      starts at an SRAM output: the tag banks' read cycle (3) or the key banks' (5)
#   enable    ends at a clock gate's enable
#   counter   ends at a register of a count in the register file (u_regs.*_count)
#   other     the rest
# PATH_GROUPS_DB names the layout; PATH_GROUPS_PARASITICS is placement (estimates from placement, for stages
# before routing) or extracted (the routed wires, as sign-off extracts them); PATH_GROUPS_CLOCKS is ideal for a
# layout without its clock trees, else propagated.

source [file join [file dirname [info script]] settings.tcl]
set start_db [setting_from_env PATH_GROUPS_DB $layout_dir/2_place.odb]
set parasitics [setting_from_env PATH_GROUPS_PARASITICS placement]
set out_base [setting_from_env PATH_GROUPS_OUT $report_dir/path_groups]
set near_ps [setting_from_env PATH_GROUPS_NEAR_PS 100]
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

set clocks [setting_from_env PATH_GROUPS_CLOCKS propagated]
if {$clocks ni {ideal propagated}} {
  error "PATH_GROUPS_CLOCKS is $clocks, not ideal or propagated"
}
switch $parasitics {
  placement {estimate_parasitics -placement}
  extracted {extract_for_timing [file tail $out_base]}
  default {error "PATH_GROUPS_PARASITICS is $parasitics, not placement or extracted"}
}
# With the tree built, the port budgets count from the mean clock arrival, as the tree stage reads them
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports $scan_enable_port]

# Name the SRAMs by kind
set tag_srams {}
set key_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $tag_macro {lappend tag_srams [string map {\\ {}} [$inst getName]]} \
    $key_macro {lappend key_srams [string map {\\ {}} [$inst getName]]}
}

proc instance_of {pin_name} {
  return [string map {\\ {}} [join [lrange [split $pin_name /] 0 end-1] /]]
}

proc group_of {start end} {
  set start_inst [instance_of $start]
  set end_inst [instance_of $end]
  if {[regexp {^(s_axis_t(valid|last|data|keep)|m_axis_tready|core_rst_n)} $start]
      || [regexp {^(s_axis_tready|m_axis_t(valid|last|data|keep))} $end]} {
    return port
  }
  if {$end_inst in $::tag_srams} {return "address tag (cycle 2)"}
  if {$end_inst in $::key_srams} {return "address key (cycle 4)"}
  if {$start_inst in $::tag_srams} {return "read tag (cycle 3)"}
  if {$start_inst in $::key_srams} {return "read key (cycle 5)"}
  if {$end_inst ne ""} {
    set cell [get_cells -quiet $end_inst]
    if {$cell ne "" && [string match ICG* [get_property $cell ref_name]]} {
      return enable
    }
  }
  if {[regexp {^u_regs\.\w+_count} $end_inst]} {return counter}
  return other
}

# Take every endpoint within the near margin of failing, in the timer's units (ps with this kit's Liberty)
set groups {port "address tag (cycle 2)" "address key (cycle 4)" "read tag (cycle 3)" "read key (cycle 5)" enable \
  counter other}
foreach group $groups {
  dict set summary $group [dict create failing 0 near 0 worst "" tns 0.0 path ""]
}
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $near_ps]
set listing [open $out_base.tsv w]
puts $listing "slack_ps\tgroup\tstart\tend"
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set group [group_of $start $end]
  puts $listing [format "%.1f\t%s\t%s\t%s" $slack $group $start $end]
  set entry [dict get $summary $group]
  if {$slack < 0} {
    dict incr entry failing
    dict set entry tns [expr {[dict get $entry tns] + $slack}]
  } else {
    dict incr entry near
  }
  if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
    dict set entry worst $slack
    dict set entry path "$start -> $end"
  }
  dict set summary $group $entry
}
close $listing

# Sum up by group
set report [open $out_base.rpt w]
puts $report "# Setup paths by group, func at SS, [file tail $start_db], parasitics from $parasitics,\
  clocks $clocks; near: 0 to $near_ps ps"
puts $report [format "worst setup slack: %.1f ps, total negative slack: %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $report [format "%-22s %7s %5s %9s %10s  %s" group failing near worst_ps tns_ps "worst path"]
foreach group $groups {
  set entry [dict get $summary $group]
  set worst [dict get $entry worst]
  puts $report [format "%-22s %7d %5d %9s %10.1f  %s" $group [dict get $entry failing] [dict get $entry near] \
    [expr {$worst eq "" ? "-" : [format %.1f $worst]}] [dict get $entry tns] [dict get $entry path]]
}
close $report
puts "path_groups: wrote $out_base.rpt and $out_base.tsv from [llength $path_ends] endpoints"
