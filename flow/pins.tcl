# Pins by edge

proc bus_bits {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spread pins evenly over a stretch of one edge, in order, alternating layers
proc place_edge_pins {names edge layers from to} {
  set die [$::block getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north {set location [list $along [microns [$die yMax]]]}
      south {set location [list $along [microns [$die yMin]]]}
      west  {set location [list [microns [$die xMin]] $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Stream pins in lane order, each byte followed by its keep bit
proc stream_lanes {prefix lanes lane_bytes} {
  set names {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    for {set byte 0} {$byte < $lane_bytes} {incr byte} {
      set first [expr {8 * ($lane * $lane_bytes + $byte)}]
      lappend names {*}[bus_bits ${prefix}_tdata $first [expr {$first + 7}]]
      lappend names "${prefix}_tkeep\[[expr {$lane * $lane_bytes + $byte}]\]"
    }
  }
  return $names
}

# Place every pin where a pin list gives it, where a grade keeps another release's pins
# The list gives each port's edge, layer and position along the edge, at the middle of its pin.
proc place_listed_pins {table} {
  set die [$::block getDieArea]
  set source [open $table]
  set listed {}
  foreach line [split [read $source] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin\t*" $line]} {
      continue
    }
    lassign [split $line \t] name direction edge layer along
    if {[$::block findBTerm $name] eq "NULL"} {
      error "$table lists $name, which the netlist does not have"
    }
    switch $edge {
      north {set location [list $along [microns [$die yMax]]]}
      south {set location [list $along [microns [$die yMin]]]}
      west  {set location [list [microns [$die xMin]] $along]}
      default {error "$table puts $name on the $edge edge"}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend listed $name
  }
  close $source
  puts "Placed [llength $listed] pins from $table"
}

if {[info exists pin_table] && $pin_table ne ""} {
  place_listed_pins $pin_table
} else {

# Probe stream over the banks
set north_pins [concat {s_axis_tvalid s_axis_tready s_axis_tlast} [stream_lanes s_axis 4 12]]
set north_middle [expr {($bank_span_start + $core_urx) / 2}]
set north_half [expr {$north_pin_span * ($core_urx - $bank_span_start) / 2}]
place_edge_pins $north_pins north $north_layers [expr {$north_middle - $north_half}] [expr {$north_middle + $north_half}]

# Matches over the banks
set south_pins [concat {m_axis_tvalid m_axis_tready m_axis_tlast} [stream_lanes m_axis 4 8]]
place_edge_pins $south_pins south $south_layers $bank_span_start $core_urx

# Scan below the clock entry, register file above it
set middle [expr {$core_lly + $west_split * $core_height}]
set scan_pins [list $scan_enable_port]
set chain_count [tcl::mathop::+ {*}[dict values $scan_domains]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend scan_pins "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
}
place_edge_pins $scan_pins west $west_layers $core_lly [expr {$middle - 2.0}]
# Layers alternate from M4, so the order puts both clock pins on M6, where their trunks run.
place_edge_pins {core_rst_n core_clk} west $west_layers [expr {$middle - 2.0}] [expr {$middle + 2.0}]
set ahb_pins [concat {hresetn hclk hsel hwrite hready} [bus_bits htrans 0 1] [bus_bits hsize 0 2] \
  [bus_bits haddr 0 7] [bus_bits hwdata 0 31] {hreadyout hresp} [bus_bits hrdata 0 31]]
place_edge_pins $ahb_pins west $west_layers [expr {$middle + 2.0}] $core_ury
}

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}
