# Writes a copy of a database with spares (env INPUT, OUTPUT) and one more
# scan flop, eco_stray_flop, tied like a spare flop to the first group's low
# net but named outside the spare_ prefix, so that no spare list names it.

read_db $::env(INPUT)
set block [ord::get_db_block]
set tielo [$block findInst spare_g00_tielo]
set low [$block findNet spare_g00_lo]
if { $tielo == "NULL" || $low == "NULL" } {
  puts "spares_stray_flop: no spare group 00 in $::env(INPUT)"
  exit 1
}

set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] eco_stray_flop]
lassign [$tielo getLocation] x y
$flop setLocation $x $y
$flop setPlacementStatus PLACED

# The tie net carries dont_touch, which bars new connections, so it is lifted
# for them and set again.
set touch [$low isDoNotTouch]
$low setDoNotTouch 0
foreach pin {CLK D SE SI} {
  [$flop findITerm $pin] connect $low
}
$low setDoNotTouch $touch
puts "spares_stray_flop: eco_stray_flop added at ($x, $y) on spare_g00_lo"
write_db $::env(OUTPUT)
