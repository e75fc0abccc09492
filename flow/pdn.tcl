# Power grid

# Join every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 and straps on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 2 - $m9_width}]

# Join the rails to the M9 straps by stacks one cut wide
# Each stack crosses the signal layers M3 to M7, so a single cut leaves most of their tracks free.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 2 -cut_pitch $stack_cut_pitch

# Drop from the M9 straps to the macros' M4 supply stripes
# Half the strap pitch is below the column width, so both supplies cross every column.
define_pdn_grid -name macros -macro -cells [list $tag_macro $key_macro] \
  -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 1 -max_columns 4 -cut_pitch $stack_cut_pitch

pdngen
