# Writes a copy of a database (env INPUT, OUTPUT) in which the scan enable of
# the first scan flop found is taken off the scan_en tree and tied low by a
# new TIELOx1, eco_scan_enable_tie (tests/scan_enable_bad_inputs.sh)

read_db $::env(INPUT)
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    set flop $inst
    break
  }
}
if { $flop eq "" } {
  puts "scan_enable_tied: no scan flop in $::env(INPUT)"
  exit 1
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] eco_scan_enable_tie]
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block eco_scan_enable_lo]
[$tie findITerm L] connect $net
set se [$flop findITerm SE]
$se disconnect
$se connect $net
puts "scan_enable_tied: [$flop getName]/SE tied low by eco_scan_enable_tie"
write_db $::env(OUTPUT)
