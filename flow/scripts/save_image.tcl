# Layout picture of the block: macros, cells by unit, pins; with ROUTED=1
# also the signal and clock wiring on M2 to M7

set stage [expr { [info exists ::env(STAGE)] ? $::env(STAGE) : "3_place" }]
read_db $::env(RESULTS)/$stage.odb

set routed [expr { [info exists ::env(ROUTED)] && $::env(ROUTED) }]
set view [open $::env(REPORTS)/save_image_view.tcl w]
puts $view "set routed $routed"
puts $view "set width [expr { [info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 560 }]"
puts $view {
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Blockages/*" visible true
set colors {u_box_test 0 u_tri_test 1 u_traversal 2 u_beam_setup 3 u_range_scorer 4 u_map_load 5 u_regs 6}
dict for {unit color} $colors {
  select -name "${unit}.*" -type Inst -highlight $color
}
if { $routed } {
  foreach layer {M2 M3 M4 M5 M6 M7 V2 V3 V4 V5 V6} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
save_image -width $width $::env(IMAGE)
}
close $view
gui::show "source $::env(REPORTS)/save_image_view.tcl" false
