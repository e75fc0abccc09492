# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Stop on any error with a failing status
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)

  set picture [file normalize $::env(PICTURE_FILE)]
  file delete $picture

  # Show cells, macros, blockages and the upper supply straps
  save_image -resolution 0.25 \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    -display_option {Layers/M3 false} -display_option {Layers/M4 false} \
    -display_option {{Misc/Scale bar} true} $picture
  if {![file exists $picture]} {
    error "no picture written"
  }
} message]} {
  puts "picture: $message"
  exit 1
}
exit
