# Last step of the spares stage: dont_touch on the spares and their tie nets,
# which the router's sessions could not have, since holding a net takes the
# pins off it (ECO_FINISH_IN, ECO_FINISH_OUT)

read_db $::env(ECO_FINISH_IN)
set block [ord::get_db_block]
set cells 0
set nets 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setDoNotTouch 1
    incr cells
  }
}
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    $net setDoNotTouch 1
    incr nets
  }
}
if { $cells == 0 || $nets == 0 } {
  puts "eco_spares_finish: no spares in $::env(ECO_FINISH_IN)"
  exit 1
}
puts "eco_spares_finish: dont_touch on $cells spare cells and $nets tie nets"
write_db $::env(ECO_FINISH_OUT)
