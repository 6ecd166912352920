foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(WORK_HOME)/$::env(PICTURE_STAGE).def

# the views are drawn inside the viewer's own event loop, which gui::show starts
proc save_views {} {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::env(PICTURE_STAGE) eq "placed"} {
    save_image -width 1200 $::env(WORK_HOME)/placement.png
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width 1200 $::env(WORK_HOME)/density.png
  } else {
    save_image -width 1200 $::env(WORK_HOME)/routed.png
  }
}
gui::show save_views false
