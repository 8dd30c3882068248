# Spare cell groups of a layout: where they are, how they are tied, and their reach

if { ![info exists ::env(SPARE_DB)] || ![info exists ::env(SPARE_OUT)] || ![file exists $::env(SPARE_DB)] } {
  puts "spare_report: SPARE_DB must name a database and SPARE_OUT a folder"
  puts "spare_report: FAIL"
  exit 1
}
set database $::env(SPARE_DB)
file mkdir $::env(SPARE_OUT)
read_db $database
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set failures {}
proc fail { item detail } {
  lappend ::failures [list $item $detail]
}

# Spares, taps, fillers and logic cells
# A spare is known by its name alone (spare_g<NN>_<kind><i>), and its group is
# the NN in it.
set spares [dict create]
set group_x [dict create]
set group_y [dict create]
set logic {}
set taps 0
set fillers 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    continue
  } elseif { [$master getType] eq "CORE_SPACER" } {
    incr fillers
  } elseif { [regexp {^spare_g([0-9]{2})_([a-z]+)[0-9]*$} $name -> group kind] } {
    dict set spares $name [list $inst $group $kind]
    dict lappend group_x $group [$box xMin] [$box xMax]
    dict lappend group_y $group [$box yMin] [$box yMax]
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    incr taps
  } elseif { ![$inst isPlaced] } {
    incr unplaced
  } else {
    lappend logic $name [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  }
}
set logic_count [expr { [llength $logic] / 3 }]
if { [dict size $spares] == 0 } {
  fail none "no instance named spare_g<NN>_<kind><i> in $database"
}

# Spare list
set list_file [open $::env(SPARE_OUT)/spares.txt w]
puts $list_file "# instance cell x y group (lower-left corner in um)"
set kinds [dict create]
foreach name [lsort [dict keys $spares]] {
  lassign [dict get $spares $name] inst group kind
  set cell [[$inst getMaster] getName]
  set box [$inst getBBox]
  puts $list_file [format "%s %s %.3f %.3f %s" $name $cell [expr { [$box xMin] / double($unit) }] \
    [expr { [$box yMin] / double($unit) }] $group]
  dict incr kinds [list $kind $cell]
}
close $list_file

# Tie nets
# The group's TIEHI and TIELO are the only drivers of its two nets, which
# reach no cell of another group and no port.
proc drivers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] ne "OUTPUT" } {
      lappend found "port [$bterm getName]"
    }
  }
  return $found
}

set low_nets [dict create]
foreach group [lsort [dict keys $group_x]] {
  foreach {kind pin} {tiehi H tielo L} {
    set name spare_g${group}_$kind
    if { ![dict exists $spares $name] } {
      fail none "group $group has no [string toupper $kind]"
      continue
    }
    set output [[lindex [dict get $spares $name] 0] findITerm $pin]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set net [$output getNet]
    if { $kind eq "tielo" } {
      dict set low_nets $group $net
    }
    set sources [drivers $net]
    if { [llength $sources] > 1 } {
      fail tie "[$net getName] has [llength $sources] drivers: [join $sources {, }]"
    }
    foreach iterm [$net getITerms] {
      if { ![string match spare_g${group}_* [[$iterm getInst] getName]] } {
        fail tie "[$net getName] of group $group reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      fail tie "[$net getName] of group $group reaches port [$bterm getName]"
    }
  }
}

# Spare pins and dont_touch
foreach name [lsort [dict keys $spares]] {
  lassign [dict get $spares $name] inst group kind
  if { ![$inst isDoNotTouch] } {
    fail dont_touch "$name has no dont_touch"
  }
  if { $kind in {tiehi tielo} } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin $name/[$mterm getName]
    set net [$iterm getNet]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    } elseif { [$mterm getIoType] ne "INPUT" } {
      if { $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        fail load "$pin drives [$net getName] with [expr { [llength [$net getITerms]] - 1 }] more pins and\
          [llength [$net getBTerms]] ports"
      }
      continue
    } elseif { $net eq "NULL" } {
      fail untied "$pin has no net"
      continue
    }
    set sources [drivers $net]
    set driven_by [expr { [llength $sources] > 0 ? [join $sources {, }] : "nothing" }]
    if { "spare_g${group}_tiehi/H" ni $sources && "spare_g${group}_tielo/L" ni $sources } {
      fail tie "$pin is on [$net getName], driven by $driven_by"
    }
    set clock_pin [expr { [$mterm getName] eq "CLK" || [$mterm getSigType] eq "CLOCK" }]
    if { $clock_pin && (![dict exists $low_nets $group] || $net ne [dict get $low_nets $group]) } {
      fail clock "$pin is on [$net getName], driven by $driven_by"
    }
  }
}

# Reach
# The logic cells are sorted into square bins of the core. Each bin keeps only
# the groups whose nearest point can beat the best group's farthest point
# from the bin, so every cell is measured against a few groups, exactly.
set boxes [dict create]
foreach group [lsort [dict keys $group_x]] {
  set xs [dict get $group_x $group]
  set ys [dict get $group_y $group]
  dict set boxes $group [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set core [$block getCoreArea]
set bin [expr { 10 * $unit }]
set columns [expr { ([$core dx] + $bin - 1) / $bin }]
set rows [expr { ([$core dy] + $bin - 1) / $bin }]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set bx1 [expr { [$core xMin] + $i * $bin }]
    set by1 [expr { [$core yMin] + $j * $bin }]
    set bx2 [expr { $bx1 + $bin }]
    set by2 [expr { $by1 + $bin }]
    set bound Inf
    dict for {group box} $boxes {
      lassign $box x1 y1 x2 y2
      set bound [expr { min($bound, max(0, $x1 - $bx1, $bx2 - $x2) + max(0, $y1 - $by1, $by2 - $y2)) }]
    }
    set near($i,$j) {}
    dict for {group box} $boxes {
      lassign $box x1 y1 x2 y2
      if { max(0, $x1 - $bx2, $bx1 - $x2) + max(0, $y1 - $by2, $by1 - $y2) <= $bound } {
        lappend near($i,$j) $group $box
      }
    }
  }
}

set reach_limit 20.0
set beyond 0
set worst {-1 "" "" 0 0}
foreach {name x y} $logic {
  set i [expr { min($columns - 1, max(0, int(($x - [$core xMin]) / $bin))) }]
  set j [expr { min($rows - 1, max(0, int(($y - [$core yMin]) / $bin))) }]
  set best {Inf ""}
  foreach {group box} $near($i,$j) {
    lassign $box x1 y1 x2 y2
    set reach [expr { max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2) }]
    if { $reach < [lindex $best 0] } {
      set best [list $reach $group]
    }
  }
  if { [lindex $best 0] > $reach_limit * $unit } {
    incr beyond
  }
  if { [lindex $best 0] > [lindex $worst 0] } {
    set worst [list [lindex $best 0] $name [lindex $best 1] $x $y]
  }
}
lassign $worst worst_reach worst_cell worst_group worst_x worst_y
set worst_text [format "%s at (%.2f, %.2f) um is %.2f um from group %s" $worst_cell [expr { $worst_x / $unit }] \
  [expr { $worst_y / $unit }] [expr { $worst_reach / $unit }] $worst_group]
if { $logic_count == 0 || [dict size $boxes] == 0 } {
  fail reach "$logic_count logic cells and [dict size $boxes] spare groups, nothing to measure"
} elseif { $beyond > 0 } {
  fail reach "$beyond logic cells are more than $reach_limit um from every group, the worst $worst_text"
}

# Report
puts "database $database"
puts [format "standard cells: %d logic, %d taps, %d spares (ties included), %d unplaced, %d fillers" \
  $logic_count $taps [dict size $spares] $unplaced $fillers]
puts "spare groups: [dict size $boxes]"
if { $logic_count > 0 } {
  puts [format "spares are %.2f%% of the %d logic cells (placed standard cells less taps, fillers and spares)" \
    [expr { 100.0 * [dict size $spares] / $logic_count }] $logic_count]
}
puts ""
puts [format "%-6s %-22s %6s" kind cell count]
foreach key [lsort [dict keys $kinds]] {
  puts [format "%-6s %-22s %6d" {*}$key [dict get $kinds $key]]
}
puts ""
puts [format "%-5s %5s  %s" group cells "box (um)"]
dict for {group box} $boxes {
  puts [format "%-5s %5d  (%.2f, %.2f) to (%.2f, %.2f)" $group [expr { [llength [dict get $group_x $group]] / 2 }] \
    {*}[lmap value $box { expr { $value / double($unit) } }]]
}
puts ""
if { $worst_group ne "" } {
  puts "worst reach: $worst_text (limit $reach_limit um, Manhattan from the cell centre to the group box)"
}
puts "spare list: $::env(SPARE_OUT)/spares.txt"

# Verdict
# Each item shows at most ten lines, then a count of the rest.
set shown [dict create]
foreach failure $failures {
  lassign $failure item detail
  dict incr shown $item
  if { [dict get $shown $item] <= 10 } {
    puts "FAIL $item: $detail"
  }
}
dict for {item count} $shown {
  if { $count > 10 } {
    puts "FAIL $item: [expr { $count - 10 }] more"
  }
}
if { [llength $failures] > 0 } {
  puts "spare_report: FAIL"
  exit 1
}
puts "spare_report: PASS"
