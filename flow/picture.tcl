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

  # Show cells, macros, blockages, the upper signal layers and the supply straps
  # PICTURE_HIDDEN names more layers to leave out, for a small picture of the cells alone.
  set resolution [setting_from_env PICTURE_RESOLUTION 0.25]
  set options {}
  foreach layer [concat {M1 M2 M3 M4} [setting_from_env PICTURE_HIDDEN {}]] {
    lappend options -display_option [list Layers/$layer false]
  }
  save_image -resolution $resolution {*}$options -display_option {{Misc/Scale bar} true} $picture
  if {![file exists $picture]} {
    error "no picture written"
  }
} message]} {
  puts "picture: $message"
  exit 1
}
exit
