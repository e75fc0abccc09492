# Layout tool options

# Change only the cells of failing paths in repair after the clock tree
# laypnr's repair_timing otherwise sizes every cell for slack and area before detailed routing; at global route
# that turned 3,000 cells faster and left 1,700 hold misses behind.
set repair_setup_options {-few_cells}

# Pad only the ends that miss the hold margin
# laypnr's hold repair otherwise also pads ends that meet the margin narrowly (RSZ-9495), which took 600 more
# buffers at global route.
set repair_hold_options {-hold_missed_only}

# Hold nets to a range of layers
# laypnr keeps clock nets that reach a clock gate's clock pin out of set_routing_layers -clock, so the trunk
# nets are given their layers one by one.
proc hold_net_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
  puts "hold_net_layers: [llength $nets] nets held to $layers"
}
