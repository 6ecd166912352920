foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the nets that the top's ECO rerouted over the south-west corner, the tie net apart
proc save_views {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::env(PICTURE_NETS) {
    select -type Net -name $name -highlight 0
  }
  foreach name $::env(PICTURE_TIES) {
    select -type Net -name $name -highlight 1
  }
  set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
  save_image -area $::env(PICTURE_AREA) -width $width $::env(PICTURE_FILE)
}
gui::show save_views false
