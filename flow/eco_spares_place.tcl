# Placement of the spare groups on the 1.1 database, sourced by
# flow/eco_spares.tcl in its first routing session

# Cell shapes on M2
set m2_masters [dict create]
foreach name [concat [lmap {kind name count tie} $mix { set name }] [lmap {kind name pin tie} $ties { set name }]] {
  set master [$db findMaster $name]
  set has_m2 0
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2" } {
      set has_m2 1
    }
  }
  dict set m2_masters $name $has_m2
}

# Logic cells and placed instances, binned
set bin [expr { 5 * $unit }]
set logic {}
set placed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  set box [$inst getBBox]
  for {set bx [expr { [$box xMin] / $bin }]} {$bx <= ([$box xMax] - 1) / $bin} {incr bx} {
    for {set by [expr { [$box yMin] / $bin }]} {$by <= ([$box yMax] - 1) / $bin} {incr by} {
      dict lappend placed $bx,$by [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { ![$master isBlock] && ![string match TAPCELL* [$master getName]] } {
    lappend logic [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
}
set logic_count [expr { [llength $logic] / 2 }]
set logic_bins [dict create]
set index 0
foreach {x y} $logic {
  dict lappend logic_bins [expr { $x / $bin }],[expr { $y / $bin }] $index $x $y
  incr index
}
note "logic cells: $logic_count"

# Keep-out
# Macros with a margin past their row cut, and the floorplan's blockages
# (the hold-buffer strips in front of every macro pin edge) with a margin.
set keepout {}
set macro_margin [expr { 2 * $unit }]
set blockage_margin [expr { 1 * $unit }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepout [list [expr { [$box xMin] - $macro_margin }] [expr { [$box yMin] - $macro_margin }] \
      [expr { [$box xMax] + $macro_margin }] [expr { [$box yMax] + $macro_margin }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepout [list [expr { [$box xMin] - $blockage_margin }] [expr { [$box yMin] - $blockage_margin }] \
    [expr { [$box xMax] + $blockage_margin }] [expr { [$box yMax] + $blockage_margin }]]
}

# Routed M1 and M2 shapes, binned
# The router does not check held wires against new cells, so a spare goes
# where no routed M1 shape crosses it, and a cell with M2 shapes where no M2
# shape does either.
set wire_bin [expr { 1 * $unit }]
set wires [dict create]
set net_of_shape [dict create]
proc add_shape { net layer x1 y1 x2 y2 } {
  if { $layer ni {M1 M2} } {
    return
  }
  set id [dict size $::net_of_shape]
  dict set ::net_of_shape $id [list [$net getName] $layer $x1 $y1 $x2 $y2]
  for {set bx [expr { $x1 / $::wire_bin }]} {$bx <= $x2 / $::wire_bin} {incr bx} {
    for {set by [expr { $y1 / $::wire_bin }]} {$by <= $y2 / $::wire_bin} {incr by} {
      dict lappend ::wires $layer,$bx,$by $id
    }
  }
}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || [$net isSpecial] } {
    continue
  }
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        set x0 [expr { [$shape xMin] - [$box xMin] }]
        set y0 [expr { [$shape yMin] - [$box yMin] }]
        foreach part [$via getBoxes] {
          if { [$part getTechLayer] ne "NULL" } {
            add_shape $net [[$part getTechLayer] getName] [expr { $x0 + [$part xMin] }] \
              [expr { $y0 + [$part yMin] }] [expr { $x0 + [$part xMax] }] [expr { $y0 + [$part yMax] }]
          }
        }
      } else {
        add_shape $net [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  if { [dict exists $::eco_route_patches [$net getName]] } {
    foreach patch [dict get $::eco_route_patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      add_shape $net $layer $x1 $y1 $x2 $y2
    }
  }
}
odb::delete_dbWirePathItr $paths
odb::delete_dbWirePath $path
odb::delete_dbWirePathShape $path_shape
note "routed M1 and M2 shapes: [dict size $net_of_shape]"

# Nets of the routed shapes on a layer that cross a box, widened in x by the
# layer's spacing
proc nets_over { layer x1 y1 x2 y2 } {
  set x1 [expr { $x1 - 18 }]
  set x2 [expr { $x2 + 18 }]
  set nets {}
  for {set bx [expr { $x1 / $::wire_bin }]} {$bx <= $x2 / $::wire_bin} {incr bx} {
    for {set by [expr { $y1 / $::wire_bin }]} {$by <= $y2 / $::wire_bin} {incr by} {
      if { ![dict exists $::wires $layer,$bx,$by] } {
        continue
      }
      foreach id [dict get $::wires $layer,$bx,$by] {
        lassign [dict get $::net_of_shape $id] name - sx1 sy1 sx2 sy2
        if { $sx1 < $x2 && $x1 < $sx2 && $sy1 < $y2 && $y1 < $sy2 } {
          lappend nets $name
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# Rows, with the sites that placed cells and keep-outs take
set rows {}
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  lappend rows [list $row $x $y [expr { $x + [$row getSiteCount] * [$row getSpacing] }] \
    [expr { $y + [$site getHeight] }] [$row getSpacing] [$row getOrient]]
}
set site_width [lindex $rows 0 5]

# Free runs of sites of one row inside an x window, as {x1 x2} pairs
proc free_runs { row wx1 wx2 } {
  lassign $row - rx1 ry1 rx2 ry2 step
  set x1 [expr { max($rx1, $rx1 + (($wx1 - $rx1 + $step - 1) / $step) * $step) }]
  set x2 [expr { min($rx2, $rx1 + (($wx2 - $rx1) / $step) * $step) }]
  if { $x2 <= $x1 } {
    return {}
  }
  set taken {}
  foreach box $::keepout {
    lassign $box kx1 ky1 kx2 ky2
    if { $kx1 < $x2 && $x1 < $kx2 && $ky1 < $ry2 && $ry1 < $ky2 } {
      lappend taken [list $kx1 $kx2]
    }
  }
  for {set bx [expr { $x1 / $::bin }]} {$bx <= $x2 / $::bin} {incr bx} {
    for {set by [expr { $ry1 / $::bin }]} {$by <= ($ry2 - 1) / $::bin} {incr by} {
      if { [dict exists $::placed $bx,$by] } {
        foreach box [dict get $::placed $bx,$by] {
          lassign $box cx1 cy1 cx2 cy2
          if { $cx1 < $x2 && $x1 < $cx2 && $cy1 < $ry2 && $ry1 < $cy2 } {
            lappend taken [list $cx1 $cx2]
          }
        }
      }
    }
  }
  set runs {}
  set from $x1
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span tx1 tx2
    if { $tx1 > $from } {
      set end [expr { $rx1 + (($tx1 - $rx1) / $step) * $step }]
      if { $end > $from } {
        lappend runs [list $from [expr { min($end, $x2) }]]
      }
    }
    set from [expr { max($from, $rx1 + (($tx2 - $rx1 + $step - 1) / $step) * $step) }]
    if { $from >= $x2 } {
      break
    }
  }
  if { $from < $x2 } {
    lappend runs [list $from $x2]
  }
  return $runs
}

# Place one cell near a target: the nearest free spot that no routed M1
# shape crosses, and no M2 shape for a cell with M2 shapes. Where no such spot
# lies in the window, the nearest free spot with no M1 shape and no clock
# net's M2 shape, and the nets of the M2 shapes over it are routed again.
set window [expr { 10 * $unit }]
set row_window [expr { 4 * $unit }]
set anchor_window [expr { 12 * $unit }]
set anchor_row_window [expr { 8 * $unit }]
set rerouted_under [dict create]
set under_by_group [dict create]
set under_m2 0
proc place_near { inst tx ty { window "" } { row_window "" } } {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set needs_m2 [dict get $::m2_masters [$master getName]]
  if { $window eq "" } {
    set window $::window
    set row_window $::row_window
  }
  set candidates {}
  foreach row $::rows {
    lassign $row - rx1 ry1 rx2 ry2 step
    if { abs($ry1 + $height / 2 - $ty) > $row_window || $rx2 < $tx - $window || $rx1 > $tx + $window } {
      continue
    }
    foreach run [free_runs $row [expr { $tx - $window }] [expr { $tx + $window }]] {
      lassign $run x1 x2
      for {set x $x1} {$x + $width <= $x2} {incr x $step} {
        lappend candidates [list [expr { abs($x + $width / 2 - $tx) + abs($ry1 + $height / 2 - $ty) }] $x $row]
      }
    }
  }
  set fallback ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost x row
    set y [lindex $row 2]
    set x2 [expr { $x + $width }]
    set y2 [expr { $y + $height }]
    if { [nets_over M1 $x $y $x2 $y2] ne "" } {
      continue
    }
    set m2 [expr { $needs_m2 ? [nets_over M2 $x $y $x2 $y2] : {} }]
    if { $m2 eq "" } {
      return [put $inst $x $row {}]
    }
    # Clock nets are never routed again for a spare
    if { $fallback eq "" && ![clock_among $m2] } {
      set fallback [list $x $row $m2]
    }
  }
  if { $fallback eq "" } {
    return 0
  }
  lassign $fallback x row m2
  return [put $inst $x $row $m2]
}
proc clock_among { names } {
  foreach name $names {
    if { [[[ord::get_db_block] findNet $name] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}
proc put { inst x row m2 } {
  lassign $row - - y - - - orient
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr { 2 * $x - [$box xMin] }] [expr { 2 * $y - [$box yMin] }]
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  if { [$box xMin] != $x || [$box yMin] != $y } {
    fail "[$inst getName] at ([$box xMin], [$box yMin]), not ($x, $y)"
  }
  dict lappend ::placed [expr { $x / $::bin }],[expr { $y / $::bin }] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [expr { ([$box xMax] - 1) / $::bin }] != [expr { $x / $::bin }] } {
    dict lappend ::placed [expr { ([$box xMax] - 1) / $::bin }],[expr { $y / $::bin }] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if { $m2 ne "" } {
    incr ::under_m2
  }
  foreach name $m2 {
    dict set ::rerouted_under $name 1
    dict lappend ::under_by_group $::current_group $name
  }
  return 1
}

# One group near a target point; returns its box, or {} if a cell found no
# place
proc place_group { number tx ty } {
  set block [ord::get_db_block]
  set group [format spare_g%02d $number]
  set ::current_group $group
  set insts {}
  foreach {kind name output net} $::ties {
    lappend insts [odb::dbInst_create $block [[ord::get_db] findMaster $name] ${group}_$kind]
  }
  foreach {kind name count tie} $::mix {
    for {set i 0} {$i < $count} {incr i} {
      lappend insts [odb::dbInst_create $block [[ord::get_db] findMaster $name] ${group}_$kind$i]
    }
  }
  # Flops first, then the widest
  set order [lsort -integer -decreasing -command {apply {{a b} {
    expr { [[$a getMaster] getWidth] - [[$b getMaster] getWidth] }
  }}} $insts]
  # The flops anchor the group: they look for a site free of M2 wires in a
  # wider window, and the other cells gather round the first one.
  foreach inst $order {
    if { [dict get $::m2_masters [[$inst getMaster] getName]] } {
      set placed [place_near $inst $tx $ty $::anchor_window $::anchor_row_window]
      if { $placed && [string match *_flop0 [$inst getName]] } {
        set box [$inst getBBox]
        set tx [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set ty [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    } else {
      set placed [place_near $inst $tx $ty]
    }
    if { !$placed } {
      note "group $group at ([expr { $tx / 1000.0 }], [expr { $ty / 1000.0 }]): no place for [$inst getName]"
      foreach other $insts {
        odb::dbInst_destroy $other
      }
      dict unset ::under_by_group $group
      return {}
    }
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Manhattan distance from a point to a box
proc reach { x y box } {
  lassign $box x1 y1 x2 y2
  expr { max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2) }
}

# Logic cells out of reach of every group, as x y pairs
proc uncovered { boxes limit } {
  array set covered {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set bx [expr { max(0, $x1 - $limit) / $::bin }]} {$bx <= ($x2 + $limit) / $::bin} {incr bx} {
      for {set by [expr { max(0, $y1 - $limit) / $::bin }]} {$by <= ($y2 + $limit) / $::bin} {incr by} {
        if { ![dict exists $::logic_bins $bx,$by] } {
          continue
        }
        foreach {index x y} [dict get $::logic_bins $bx,$by] {
          if { ![info exists covered($index)] && [reach $x $y $box] <= $limit } {
            set covered($index) 1
          }
        }
      }
    }
  }
  set out {}
  set index 0
  foreach {x y} $::logic {
    if { ![info exists covered($index)] } {
      lappend out $x $y
    }
    incr index
  }
  return $out
}

# Group grid
# Staggered rows, so that the diamonds of Manhattan reach around the groups
# tile the core: rows a pitch apart, groups two pitches apart in a row and
# shifted by one pitch in every other row. A point of the core is then at
# most one pitch from a grid point. The pitch is 2 um under the reach, for
# groups that land beside their grid point.
set reach_limit [expr { 20 * $unit }]
set pitch [expr { 18 * $unit }]
set core [$block getCoreArea]
set boxes {}
set number 0
set row_index 0
for {set ty [expr { [$core yMin] + $pitch / 2 }]} {$ty < [$core yMax]} {incr ty $pitch} {
  set offset [expr { ($row_index % 2) * $pitch }]
  for {set tx [expr { [$core xMin] + $pitch / 2 + $offset }]} {$tx < [$core xMax]} {incr tx [expr { 2 * $pitch }]} {
    # A grid point with no logic cell in reach gets no group
    if { [llength [uncovered [list [list $tx $ty $tx $ty]] $reach_limit]] == 2 * $logic_count } {
      continue
    }
    set box [place_group $number $tx $ty]
    if { $box ne "" } {
      lappend boxes $box
      incr number
    }
  }
  incr row_index
}
note "groups on the grid: $number"

# Groups added where logic cells are left out of reach
for {set round 0} {$round < 40} {incr round} {
  set left [uncovered $boxes $reach_limit]
  if { $left eq "" } {
    break
  }
  # The left-out cell with the most left-out cells in its reach
  set step [expr { max(1, [llength $left] / 1200) * 2 }]
  set best -1
  for {set i 0} {$i < [llength $left]} {incr i $step} {
    lassign [lrange $left $i $i+1] x y
    set count 0
    foreach {ox oy} $left {
      if { abs($ox - $x) + abs($oy - $y) <= $reach_limit } {
        incr count
      }
    }
    if { $count > $best } {
      set best $count
      set tx $x
      set ty $y
    }
  }
  note "[expr { [llength $left] / 2 }] logic cells out of reach, a group at\
    ([expr { $tx / 1000.0 }], [expr { $ty / 1000.0 }])"
  set box [place_group $number $tx $ty]
  if { $box eq "" } {
    fail "no place for a group at ([expr { $tx / 1000.0 }], [expr { $ty / 1000.0 }])"
  }
  lappend boxes $box
  incr number
}
set left [uncovered $boxes $reach_limit]
if { $left ne "" } {
  fail "[expr { [llength $left] / 2 }] logic cells out of reach after $number groups"
}
set worst 0
for {set limit [expr { $reach_limit - 500 }]} {$limit > 0} {incr limit -500} {
  if { [uncovered $boxes $limit] ne "" } {
    set worst [expr { $limit + 500 }]
    break
  }
}
note "groups: $number, worst reach under [format %.1f [expr { $worst / 1000.0 }]] um"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set spares 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    incr spares
  }
}
note "spare cells: $spares, of them ties: [expr { 2 * $number }]"
note "spare cells with M2 shapes under routed M2: $under_m2, their 1.1 nets: [dict size $rerouted_under]"

# 1.1 nets over each group's flops, for the later routing sessions
set out [open $::env(ECO_SPARES_UNDER) w]
dict for {group names} $under_by_group {
  foreach name [lsort -unique $names] {
    puts $out "$group $name"
  }
}
close $out

