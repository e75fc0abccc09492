# Layout settings by stage

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design and files
set design_name schedar_hje
set netlist_file [setting_from_env LAYOUT_NETLIST build/synth/schedar_hje.v]
set sdc_files [setting_from_env LAYOUT_SDC constraints/schedar_hje_func.sdc]
set clock_layers_file [setting_from_env LAYOUT_CLOCK_LAYERS build/constraints/clock_layers.tcl]
set layout_dir [setting_from_env LAYOUT_DIR build/layout]
set report_dir $layout_dir/reports
set thread_count [setting_from_env LAYOUT_THREADS 8]

# Kit
set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef]
proc kit_liberty {process} {
  set files {}
  foreach flavour {LVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
                    OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib \
                    SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_[format $family $flavour $process]
    }
  }
  lappend files \
    $::platform_dir/lib/NLDM/fakeram_256x128.lib \
    $::platform_dir/lib/NLDM/fakeram_256x64.lib
  return $files
}
set liberty_files [kit_liberty SS]
set rc_script $platform_dir/setRC.tcl
proc set_via_resistance {} {
  set rc_file [open $::rc_script]
  set text [read $rc_file]
  close $rc_file
  foreach {line via kilohms} [regexp -all -inline -line {set_layer_rc -via (V\d+) -resistance ([0-9.eE+-]+)} $text] {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "$::rc_script names $via, which the technology does not have"
    }
    $layer setResistance [expr {1000.0 * $kilohms}]
  }
}
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site_name asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR*}

# Floorplan
set core_utilization 0.52
# Keep release 1.2's place in the chip: the die from the strip's abstract, every pin from its pin list
# The outline was fixed at RTL freeze, and sizing it again from a later revision's cells moves the die by a site.
set outline_lef handoff/schedar_hje.lef
set pin_table handoff/schedar_hje_pins.tsv
set core_width_over_height 4.0
set core_margin 1.08
set tag_macro fakeram_256x128
set key_macro fakeram_256x64
set tag_bank_order {0 1 3 2}
set tag_orientation MY
set key_orientation R0
set west_column_min 30.0
# Each slice is as wide as a tag bank is tall unless a configuration gives slice_width in um. With the aspect ratio
# held, a core that cannot hold the four slices and the west column is an error; otherwise it is widened.
set slice_width {}
set core_aspect_held 0
# Leave a channel above and below the bank columns
# Flush with the north edge, the columns left the probe stream's east-west wires only M6 over the banks, and
# the router sent 300 um detours through the south channel (slews up to 330 ps).
# The north channel takes most of the height left over the columns, since the probe stream's pins and the
# ingress behind them lie along the north edge.
set north_channel_share 0.69
# A configuration may give the north channel's height in um instead of the share
set north_channel_height {}
set channel_min 2.0
set narrow_gap 14.0
set key_stack_gap 0.48
set macro_halo 1.08
set buffer_band 4.32
set buffer_band_density 40

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set m9_width 1.6
set m9_pitch 9.6
set m9_offset 4.0
set stack_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Routing layers
set signal_layers M2-M7
set supply_strap_layers {M8 M9}

# Pins
set north_layers {M5 M7}
# Gather the probe stream's pins over the middle half of the bank span, above the ingress
# Spread over all four slices, the outer slices' bits crossed two bank columns on M6 on their way to the ingress,
# and global route detoured them by up to 200 um (setup -70.2 ps after repair, against +3.2 ps, run 010).
set north_pin_span 0.5
set south_layers {M5 M7}
set west_layers {M4 M6}
set west_split 0.5
# Each port's buffer is fixed in the free site nearest its pin, within port_pin_buffer_reach um
# Left to the placer, the probe stream's input buffers followed their loads up to 49 um into the core, and repair
# put buffers ahead of some, so that 112 of the 384 s_axis_tdata pins had over 3 fF in the strip's timing model
# and the two-engine harness drove them far beyond the model's tables (run 032). The cells that drove output
# pins lay up to 41 um from them.
set port_pin_buffer_cell BUFx4_ASAP7_75t_L
set port_pin_buffer_reach 5.0

# Scan
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_domains {core_clk 15 hclk 1}
set sync_first_stage_pattern *first_stage*

# Placement
set place_density 0.62
set place_seed 1
# Registers behind a clock gate that lie more than 30 um across the strip from the middle of their group, as the
# clock tree stage groups them, stray from the leaves that the tree gives the group. The strip's, the 1.1 GHz
# grade's and the 2:1 derivative's placements on seeds 2 to 4 left 2.0 to 3.6% of them astray, the derivative's on
# seed 1 17.1%, whose tree came out with 815 buffers against 469 to 485 and 1,431 trunk pins against 1,004 to 1,037.
# Placed again with the gates' output nets weighted 16 times, that design left none astray and 715 trunk pins;
# weights of 8 and 12 still left 11.6% and 13.7% astray (1,100 and 975 trunk pins), and 16 on every placement
# overflowed global routing in the strip and the grade (run 035).
set clock_gate_stray_distance 30
set clock_gate_scatter_limit 10
set clock_gate_net_weight 16
set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0
set slvt_limit 25
set report_path_count 20

# Spares
# Groups of spare cells are made after global placement, for fixes in the metal layers alone. Every placed
# cell must lie within spare_reach of a group's middle. Each group ties its spares' inputs to its own tie
# cells, by the value given with each cell, and leaves their outputs open. The kit has no MUX2, so AO22 with
# one of the group's inverters stands in for it.
set spare_prefix spare_
set spare_pitch 32
set spare_reach 25
set spare_group_width 3.0
set spare_tie_cells {high TIEHIx1_ASAP7_75t_L low TIELOx1_ASAP7_75t_L}
set spare_cells {
  NAND2x1_ASAP7_75t_L 4 high
  NOR2x1_ASAP7_75t_L  4 low
  INVx2_ASAP7_75t_L   4 low
  AOI21x1_ASAP7_75t_L 2 low
  OAI21x1_ASAP7_75t_L 2 high
  AO22x1_ASAP7_75t_L  1 low
  BUFx4f_ASAP7_75t_L  2 low
  SDFHx1_ASAP7_75t_L  2 low
}

# The revision number's tie cells, both of each pair, are kept through every stage.
set revision_tie_pattern u_regs.u_revision.*
set revision_tie_count 8

# Clock tree
# Clock wires are estimated as M5, which has 19 ohm/um against the platform's 51.
# The layout tool prices the tree's wires by the layers that they will be routed on, so M3 in its place
# changed nothing (run 011).
set clock_estimate_layer M5
set clock_gate_cell ICGx4_ASAP7_75t_SL

# Clock gates are copied for each group of their registers within 35 um along the strip; groups of fewer
# than 8 registers join their neighbour. Spans of 35, 50 and 70 um gave 47, 44 and 47 ps of skew at global
# route, and 35 um the fewest clock pins over 60 ps (run 014).
set clock_gate_group_span 35
set clock_gate_group_min 8

# The tree is built of BUFx8 and BUFx12f, aiming at 40 ps on register clock pins. BUFx4 left buffer inputs
# within a few ps of the 60 ps limit at global route (run 014).
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_stretch 50
set clock_max_skew 50
set clock_max_slew 50
set clock_max_sink_slew 50
set clock_trunk_rule clock_trunk
set macro_clock_pin clk
# Hold repair before routing carries no sign-off margin. Global route read 7 to 9 ps more hold than the extracted
# routes on the same endpoints, nearly all of it in the clock arrivals below the last shared buffer, which the
# estimate of the clock wires does not foresee (run 017).
set hold_margin 10
set flow_clock_net_derate 1.092
set hold_buffer_percent 35
set scan_enable_fanout 24

# Options that the layout tool adds to repair, empty for plain OpenROAD
set repair_setup_options {}
set repair_hold_options {}

# Extract the routed wires with OpenROAD, as sign-off does, into BASE.spef
# The layout tool's own extractor read 8% more wire capacitance than sign-off's with the same rules (14% on the
# median net), and hold at FF came out 1.6 ps above sign-off's after the ECO (run 017). OpenROAD extracts in its
# place, from the layout passed as DEF, with the same rules and via resistances.
proc extract_with_openroad {base} {
  set base [file normalize $base]
  file delete $base.spef
  write_def $base.def

  # Write the extraction script
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  set script [open $base.extract.tcl w]
  puts $script "# Extraction of [file tail $base], written by flow/settings.tcl"
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    puts $script [list read_lef $lef]
  }
  puts $script [list read_def $base.def]
  puts $script "foreach {via ohms} [list $cuts] {"
  puts $script "  \[\[ord::get_db_tech\] findLayer \$via\] setResistance \$ohms"
  puts $script "}"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules]
  puts $script [list write_spef $base.spef]
  close $script

  # Extract
  puts "extract_with_openroad: [file tail $base], log in $base.extract.log"
  exec [setting_from_env OPENROAD openroad] -no_init -no_splash -exit $base.extract.tcl >& $base.extract.log
  if {![file exists $base.spef]} {
    error "extract_with_openroad: no $base.spef, see $base.extract.log"
  }
  return $base.spef
}

# Hold nets to a range of layers, which plain OpenROAD does only for its clock range
proc hold_net_layers {nets layers} {
  puts "hold_net_layers: [llength $nets] nets left to the routers' layer ranges"
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# ECO on the routed layout, by round
# Sign-off read slews a little above the flow's extraction. A third round took the worst slew after the second
# from 137 ps to 116 ps in the flow, with setup unchanged (run 012).
# Hold is repaired to 9 ps on the extracted routes, which time as sign-off does. A chip timed flat read hold 4 to
# 6 ps worse inside its blocks than each block timed alone, so sign-off must read at least 6 ps at FF. The flow
# reads up to 0.3 ps below sign-off, where the tool's own extraction had read 1.6 ps above it (run 017).
set eco_hold_margin 9
# Split a clock net whose far pins pass 58 ps at SS in the first ECO round, below the 60 ps clock transition limit
# The strip's macro tree buffer clkbuf_macro_321844 read 62.2 ps at SS on its input in run 031.
set eco_clock_slew_limit 58
# The strip's second round works to 15% below the slew limit, and the third repairs hold on its extracted routes:
# sign-off read 93.1 ps at u_ingress.g_rest.rest_tuple[175]/D on a layout of run 031 whose flow held every
# data pin 5% below it. With the 15% in the third round, hold fell to 4.9 ps on the extracted routes.
set eco_slew_margins {5 15 5}
set port_buffer_cell BUFx4f_ASAP7_75t_L

# Routing
# An overflow at global route stops the run before detailed routing.
set groute_allow_congestion 0
set antenna_diode DECAPx1_ASAP7_75t_L
set route_seed 1
set route_calls 3
# Decap cells go in before detailed routing, in the route and ECO stages, since their own M1 can break
# spacing to wires laid before them. The last gaps take plain fillers. Each threshold needs its own cells.
set decap_cells {}
set filler_cells {}
foreach flavour {L SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Pictures name the channels and the west column where a configuration sets this
set picture_channel_labels 0

# Pin access trial
set pin_access_bank {g_tag_bank[0].u_tag_ram.u_macro}

# Drop estimate
set ir_activity 0.2
set ir_supply_volts 0.63
set ir_macro_watts {fakeram_256x128 0.005 fakeram_256x64 0.003}

# A grade's own settings, read after the defaults above, from the file that LAYOUT_SETTINGS names
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
