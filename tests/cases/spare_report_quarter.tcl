# Writes a copy of a spares database (env INPUT) to OUTPUT/6_final.odb without
# the spare groups whose box centre lies in the south-west quarter of the core

read_db $::env(INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2.0 }]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2.0 }]

set groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_g([0-9]{2})_} [$inst getName] -> group] } {
    dict lappend groups $group $inst
  }
}

# Groups and their tie nets
# dont_touch is cleared on both first, because odb refuses to delete a
# dont_touch instance or net, or to cut a pin from one.
set removed {}
dict for {group insts} $groups {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]
  if { $x >= $middle_x || $y >= $middle_y } {
    continue
  }
  set nets {}
  foreach tie {hi lo} {
    set net [$block findNet spare_g${group}_$tie]
    if { $net ne "NULL" } {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  foreach inst $insts {
    $inst setDoNotTouch 0
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  lappend removed $group
}

if { [llength $removed] == 0 } {
  puts "spare_report_quarter: no spare group in the south-west quarter of [dict size $groups]"
  exit 1
}
puts "removed [llength $removed] of [dict size $groups] groups: [join [lsort $removed] { }]"
file mkdir $::env(OUTPUT)
write_db $::env(OUTPUT)/6_final.odb
