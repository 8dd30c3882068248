# Layout picture of the block: macros, cells by unit, pins

set stage [expr { [info exists ::env(STAGE)] ? $::env(STAGE) : "3_place" }]
read_db $::env(RESULTS)/$stage.odb

set view [open $::env(REPORTS)/save_image_view.tcl w]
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
save_image -width 560 $::env(IMAGE)
}
close $view
gui::show "source $::env(REPORTS)/save_image_view.tcl" false
