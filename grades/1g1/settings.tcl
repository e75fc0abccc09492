# Layout settings of the 1.1 GHz grade, read after flow/settings.tcl

# Keep release 1.2's place in the chip: the die from its abstract, every pin from its pin list
set outline_lef handoff/schedar_hje.lef
set pin_table handoff/schedar_hje_pins.tsv
