# Layout picture of the spares: the whole block, placed cells shown, spare
# and tie cells highlighted. Written by make image-spares.

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr { [$die xMin] / double($unit) }] [expr { [$die yMin] / double($unit) }] \
  [expr { [$die xMax] / double($unit) }] [expr { [$die yMax] / double($unit) }]]

set view [open $::env(SPARES_VIEW) w]
puts $view "set area {$area}"
puts $view "set image {$::env(SPARES_IMAGE)}"
puts $view {
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
select -name * -type Inst -highlight 1
select -name spare_* -type Inst -highlight 7
gui::zoom_to {*}$area
save_image -area $area -width 400 $image
}
close $view
gui::show "source $::env(SPARES_VIEW)" false
