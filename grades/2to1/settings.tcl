# Layout settings of the 2:1 derivative, read after flow/settings.tcl

# Outline: 2:1 at the starting utilization of release 1.2, held
# The core is sized from the derivative's own cells and macros as release 1.2 sized its strip; a core that cannot
# hold four slices and the west column stops the floorplan.
set core_width_over_height 2.0
# Keep release 1.5's place in the eight-engine part: the die from the derivative's abstract, every pin from its pin
# list, since sizing the core again from revision 4's cells gave a die of 263.03 um by 132.84 um (run 031)
set outline_lef handoff/2to1/schedar_hje.lef
set pin_table handoff/2to1/schedar_hje_pins.tsv
set core_aspect_held 1

# Slices: a tag bank column at the west with pins east, a stack of two key banks at the east with pins west, and a
# channel of 23.58 um between them, which keeps both buffer bands (halo and band, 5.4 um each) and about 12.8 um
# at full density; 1,056 sites, so that every column stands on the site grid
set slice_width 57.024

# Pictures name the channels and the west column
set picture_channel_labels 1

# Channels: heights from the cells that each holds
# With release 1.2's share (31.7 um north, 14.2 um south) the first placement put 3,598 um2 of cells in the north
# channel (ingress, hash, tag crossbar, the bank sequencers' request stages and the register file) and 1,149 um2
# in the south (egress, key crossbar and the key verify units' return side), 43% and 31% of their rows (run 028).
# The heights follow the ratio of those areas.
set north_channel_height 34.8

# Keep 5% below the slew limit in every ECO round, which the layout meets at sign-off
set eco_slew_margins {5 5 5}
