# Writes a copy of a database (env INPUT, OUTPUT) in which every other LVT
# cell is swapped for its SLVT twin, which puts the SLVT share well over the
# specification's limit.

read_db $::env(INPUT)
set db [ord::get_db]
set seen 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> stem] } {
    continue
  }
  incr seen
  set twin [$db findMaster ${stem}SL]
  if { $seen % 2 == 0 && $twin ne "NULL" && [$inst swapMaster $twin] } {
    incr swapped
  }
}
puts "swapped $swapped of $seen LVT cells to SLVT"
write_db $::env(OUTPUT)
