# Layout picture of the no-return ECO: the area of its new cells on the ECO
# layout, new cells highlighted, with the nets that the ECO rerouted
# (ECO_NEW_INSTS, ECO_NETS: one name a line, as the stage writes them; the
# GUI script goes to ECO_VIEW). Written by make image-eco-no-return.

read_db $::env(ECO_DB)
set block [ord::get_db_block]
proc read_names { file } {
  set in [open $file]
  set names [lsearch -all -inline -not -exact [split [read $in] "\n"] ""]
  close $in
  return $names
}
set x1 1e9
set y1 1e9
set x2 -1e9
set y2 -1e9
set unit [$block getDbUnitsPerMicron]
foreach name [read_names $::env(ECO_NEW_INSTS)] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    puts "save_image_eco: no cell $name"
    exit 1
  }
  set box [$inst getBBox]
  set x1 [expr { min($x1, [$box xMin]) }]
  set y1 [expr { min($y1, [$box yMin]) }]
  set x2 [expr { max($x2, [$box xMax]) }]
  set y2 [expr { max($y2, [$box yMax]) }]
}
# The cluster of new cells beside the scorer, with a margin
set area [list [expr { $x1 / $unit - 2 }] [expr { $y1 / $unit - 2 }] \
  [expr { $x2 / $unit + 2 }] [expr { $y2 / $unit + 2 }]]
puts "save_image_eco: area $area um"

set view [open $::env(ECO_VIEW) w]
puts $view "set area {$area}"
puts $view "set insts_file {$::env(ECO_NEW_INSTS)}"
puts $view "set nets_file {$::env(ECO_NETS)}"
puts $view "set image {$::env(ECO_IMAGE)}"
puts $view {
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible false
foreach name [read_names $nets_file] {
  select -name $name -type Net -highlight 1
}
foreach name [read_names $insts_file] {
  select -name $name -type Inst -highlight 0
}
gui::zoom_to {*}$area
save_image -area $area -width 400 $image
}
close $view
gui::show "source $::env(ECO_VIEW)" false
