# Revision 3 patch on the routed release 1.2 layout

source [file join [file dirname [info script]] .. flow settings.tcl]
set start_db [setting_from_env ECO_BASE_DB build/layout/final.odb]
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow spares.tcl]
source [file join [file dirname [info script]] lib.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the base nets that the patch taps
# The cones of the revision-3 netlist were matched against the base netlist by simulation (make eco-cones), and
# these nets compute exactly the terms named. Register outputs are found by register name.
set word_ctrl [eco_net _12483_ "haddr word 0 (CTRL) in the data phase"]
set word_error [eco_net _12482_ "haddr word 5 (ERROR) in the data phase"]
set write_accepted [eco_net _33533_ "accepted word write, without the word decode"]
set address_valid [eco_net _33531_ "address_valid"]
set write_phase [eco_net net19917 "address_write"]
set pending [eco_net _12500_ "ctrl_pending"]
set size_bit1 [eco_net _12601_ "address_size\[1\]"]
set bus_reset [eco_net _18459_ "bus_reset"]
set read_data2 [eco_net net478 "hrdata\[2\] before its port buffer"]
set second_low [eco_net net17569 "error_second, low"]
set address0_low [register_net {u_regs.address[0]} QN]
set address1_low [register_net {u_regs.address[1]} QN]
set size0_low [register_net {u_regs.address_size[0]} QN]
set size2_low [register_net {u_regs.address_size[2]} QN]

# Take the spare groups nearest the register file and nearest its address registers
# Each gate takes the free spare of its kind nearest the drivers of its inputs. The address and size registers
# and the inverters beside them drive only at strength 1, so their terms are taken in the group nearest them,
# to keep their new wires short enough for the transition limit.
set anchor [inst_center [$block findInst output478]]
set groups [nearest_spare_groups $anchor 2]
set address_groups [nearest_spare_groups [driver_point $size0_low] 1]
puts "eco: spare groups [join $groups { }] near the register file, $address_groups near its address registers"

# Record the refused CTRL write in a spare flip-flop
# The flop's QN is the bit inverted, so the logic below works on rejected_low.
set flop [take_spare $groups sdfh "u_regs.error_rejected register" $anchor]
set rejected_low [new_net eco_rejected_low]
set rejected_next [new_net eco_rejected_next]
connect_pin $flop QN $rejected_low
connect_pin $flop D $rejected_next

# Decode the refused CTRL write: a word write to address 0x00 in the data phase while CTRL_PENDING is 1
set aligned [spare_gate $address_groups nand2 "refused write: haddr\[1:0\] low" \
  [list A $address0_low B $address1_low] eco_refused_a]
set size_low_bits [spare_gate $address_groups nand2 "refused write: hsize\[0\] and hsize\[2\] low" \
  [list A $size0_low B $size2_low] eco_refused_b]
set size_write [spare_gate $address_groups nand2 "refused write: hsize\[1\] high, a write" \
  [list A $size_bit1 B $write_phase] eco_refused_c]
set valid_second [spare_gate $groups nand2 "refused write: address_valid and not error_second" \
  [list A $address_valid B $second_low] eco_refused_d]
set ctrl_pending [spare_gate $groups nand2 "refused write: word 0 while pending" \
  [list A $word_ctrl B $pending] eco_refused_e]
set address_terms [spare_gate [concat $address_groups $groups] nor2 "refused write: aligned, size bits 0 and 2" \
  [list A $aligned B $size_low_bits] eco_refused_f]
set phase_terms [spare_gate [concat $address_groups $groups] nor2 "refused write: size bit 1, write, data phase" \
  [list A $size_write B $valid_second] eco_refused_g]
set eight_terms [spare_gate [concat $address_groups $groups] nand2 "refused write: eight terms" \
  [list A $address_terms B $phase_terms] eco_refused_h]
set refused [spare_gate $groups nor2 "refused write" \
  [list A $eight_terms B $ctrl_pending] eco_refused]

# Buffer hwdata[2], which had no load
set write_data2 [spare_gate $groups buf "hwdata\[2\] input buffer" [list A [port_net {hwdata[2]}]] eco_hwdata2]

# Clear on an accepted ERROR write with hwdata[2] high
set error_write_low [spare_gate $groups nand2 "clear: word write to ERROR" \
  [list A $write_accepted B $word_error] eco_error_write_low]
set error_write [spare_gate $groups inv "clear: word write to ERROR" [list A $error_write_low] eco_error_write]
set keep_low [spare_gate $groups aoi21 "clear: bit low or cleared" \
  [list A1 $error_write A2 $write_data2 B $rejected_low] eco_keep_low]

# Next state: reset from the registered hresetn, set, clear, hold
set hold_or_set_low [spare_gate $groups nor2 "next state: set or hold" [list A $refused B $keep_low] eco_next_low]
connect_gate_output [spare_gate_cell $groups nor2 "next state: reset" [list A $bus_reset B $hold_or_set_low]] \
  Y $rejected_next

# Read REJECTED as hrdata[2] in an ERROR read
set rejected [spare_gate $groups inv "read: REJECTED" [list A $rejected_low] eco_rejected]
set read_with_rejected [spare_gate $groups ao22 "read: hrdata\[2\] with REJECTED" \
  [list A1 $word_error A2 $rejected B1 $read_data2 B2 $read_data2] eco_hrdata2]
move_pin [$block findInst output478] A $read_with_rejected

# Clock the flop from the nearest hclk leaf net
set clock_net [nearest_clock_net [chain_flops 15] [inst_center $flop]]
connect_pin $flop CLK $clock_net
puts "eco: flop clocked from [$clock_net getName]"

# Stitch the flop into chain 15 at the nearest link whose wire lies below M6
set chain_before [llength [chain_flops 15]]
lassign [nearest_chain_link 15 [inst_center $flop] M6] from_flop to_flop
set link_net [[$to_flop findITerm SI] getNet]
connect_pin $flop SI $link_net
connect_pin $flop SE [[$to_flop findITerm SE] getNet]
move_pin $to_flop SI $rejected_low
puts "eco: chain 15 link [$from_flop getName] -> [$to_flop getName] now runs through [$flop getName]"
puts "eco: chain 15 had $chain_before flops and has [llength [chain_flops 15]]"

# Move REVISION bit 0 from its low tie cell to its high one
set tie_low [$block findInst {u_regs.u_revision.g_bit\[0\].u_tie_low}]
set tie_high [$block findInst {u_regs.u_revision.g_bit\[0\].u_tie_high}]
set revision_net [tie_output_net $tie_high H eco_revision0_high]
set revision_low_net [[$tie_low findITerm L] getNet]
$revision_low_net setDoNotTouch 0
$revision_net setDoNotTouch 0
foreach iterm [$revision_low_net getITerms] {
  if {[$iterm getInst] ne $tie_low} {
    move_pin [$iterm getInst] [[$iterm getMTerm] getName] $revision_net
  }
}

# Write the patched layout, with the wires of every net that lost a pin taken off
write_eco_lists $layout_dir/eco_nets.tsv $layout_dir/spares_used.tsv
write_dont_touch $layout_dir/eco_dont_touch.tsv
write_def $layout_dir/eco_patched.def
puts "eco: patched [llength $::eco_used] spares, [dict size $::eco_changed] nets changed"
