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
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# Cross the turned macros with M8 straps, down to their M4 supply pins
define_pdn_grid -name macros -macro -cells [list $tag_macro $key_macro] \
  -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macros -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing [expr {$m8_pitch / 2 - $m8_width}]
add_pdn_connect -grid macros -layers {M4 M8} -max_rows 2 -max_columns 1
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

pdngen
