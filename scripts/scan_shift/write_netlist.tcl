# Logical netlist of a database, without taps, fillers and decaps

read_db $::env(SCAN_DB)

# Cells with no signal pin carry no logic
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [lsearch -exact $physical $name] >= 0 } {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {SIGNAL CLOCK} } {
      set signal 1
      break
    }
  }
  if { !$signal } {
    lappend physical $name
  }
}
puts "write_netlist: left out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
