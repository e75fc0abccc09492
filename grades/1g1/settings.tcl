# Layout settings of the 1.1 GHz grade, read after flow/settings.tcl

# Keep the strip's place in the chip: the die from its abstract, every pin from its pin list
set outline_lef handoff/schedar_hje.lef
set pin_table handoff/schedar_hje_pins.tsv

# Split a clock net whose far pins pass 58 ps at SS in the first ECO round, below the 60 ps clock transition limit
# Three clock gates of g_tag_bank[2]'s continuation lie 50 um from their leaf buffer, at 89 um, and read 60.2 to
# 60.4 ps at SS on the routed layout of the working run; the next worst clock pin read 57.2 ps.
set eco_clock_slew_limit 58

# Keep 5% below the slew limit in every ECO round, which the layout meets at sign-off
set eco_slew_margins {5 5 5}
