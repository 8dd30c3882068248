# Routing of the nets that an ECO touches on the routed database
#
# The detailed router, reading the routed block back, flags about a thousand
# spacing markers on nets that nobody changed and then reroutes them (run
# record "ECO routing baseline"). So every net that the ECO does not touch is
# held: its wire is set aside and its shapes stand in as routing obstructions,
# one a shape, which the router treats as fixed and checks for shorts,
# spacing, corner spacing and end-of-line keep-outs. (Held as special wiring,
# as in the first four ECO layouts, they were checked for shorts and spacing
# only: run record "No-return ECO".) After the route the obstructions go and
# each held net gets its own wire back unchanged. A held net that blocks the
# new routes cannot be moved, so the caller routes again with it released: a
# second global route in one session leaves released nets unconnected
# (DRT-0218), and the incremental one crashes on them.
#
# The router cannot check a held wire's own line end against a new cell's
# pin. So after the passes the router's own checker (drt::check_drc,
# flow/eco_route_check.tcl) reads the written database in a session of its
# own over every area that a rerouted wire or a new cell covers; inside the
# routing session it reuses the router's view and finds nothing. A repair
# pass (flow/eco_route_repair.tcl) then routes again the nets in its markers.
# Markers between held nets and 1.0 cells alone stand in the release database
# already and are not counted.

# Detailed router end iteration, as DETAILED_ROUTE_END_ITERATION in flow/route.mk
if { ![info exists ::eco_route_end_iteration] } {
  set ::eco_route_end_iteration 20
}


set ::eco_route_dir [file dirname [file normalize [info script]]]

# How held nets stand in for the router: obstructions (the default), or
# special wiring (ECO_ROUTE_HOLD=special, the first four ECO layouts)
set ::eco_route_held_boxes {}
if { ![info exists ::eco_route_hold_as] } {
  set ::eco_route_hold_as obstruction
  if { [info exists ::env(ECO_ROUTE_HOLD)] && $::env(ECO_ROUTE_HOLD) ne "" } {
    set ::eco_route_hold_as $::env(ECO_ROUTE_HOLD)
  }
}

# One checksum a signal net: its wire's opcodes and data, in encoding order
proc eco_route_wire_sums { } {
  set sums [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      dict set sums [$net getName] none
      continue
    }
    set data {}
    set count [$wire length]
    for { set i 0 } { $i < $count } { incr i } {
      lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    dict set sums [$net getName] "$count:[zlib crc32 [join $data ,]]"
  }
  return $sums
}

# A net's wire shapes and patches as special wiring. Its cell pins are taken off it, since
# the router otherwise looks for access points on the pins of special nets and
# crashes writing them back (odb::dbITerm::setAccessPoint). Its ports stay on
# it, since a port without a net crashes the router too.
proc eco_route_hold_net { net wire } {
  if { $::eco_route_hold_as eq "obstruction" } {
    return [eco_route_hold_net_obstructions $net $wire]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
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
        odb::dbSBox_create $swire $via [expr { [$shape xMin] - [$box xMin] }] \
          [expr { [$shape yMin] - [$box yMin] }] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  # Patches are no path shapes, so they come from the DEF.
  set tech [[ord::get_db] getTech]
  if { [dict exists $::eco_route_patches [$net getName]] } {
    foreach patch [dict get $::eco_route_patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  $wire detach
  set terms {}
  foreach iterm [$net getITerms] {
    $iterm disconnect
    lappend terms $iterm
  }
  $net setSpecial
  return $terms
}

# The same shapes as routing obstructions. The router computes corners, and
# so corner spacing and end-of-line keep-outs, for obstructions as for wires,
# but not for special wiring, which it checks for shorts and spacing only
# (run record "No-return ECO", fifth ECO layout). The net stays special with
# no shapes, its cell pins off it, so that neither router sees it; the
# obstructions go again when the net is released.
proc eco_route_hold_net_obstructions { net wire } {
  set block [ord::get_db_block]
  set obstructions {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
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
          lappend obstructions [odb::dbObstruction_create $block [$part getTechLayer] \
            [expr { $x0 + [$part xMin] }] [expr { $y0 + [$part yMin] }] \
            [expr { $x0 + [$part xMax] }] [expr { $y0 + [$part yMax] }]]
        }
      } else {
        lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  set tech [[ord::get_db] getTech]
  if { [dict exists $::eco_route_patches [$net getName]] } {
    foreach patch [dict get $::eco_route_patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
        $x1 $y1 $x2 $y2]
    }
  }
  set ::eco_route_obstructions([$net getName]) $obstructions
  set xs {}
  set ys {}
  foreach obstruction $obstructions {
    set box [$obstruction getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if { $obstructions ne "" } {
    lappend ::eco_route_held_boxes [$net getName] [list [tcl::mathfunc::min {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  $wire detach
  set terms {}
  foreach iterm [$net getITerms] {
    $iterm disconnect
    lappend terms $iterm
  }
  $net setSpecial
  return $terms
}

proc eco_route_begin { work_dir } {
  set block [ord::get_db_block]
  set ::eco_route_sums [eco_route_wire_sums]
  set ::eco_route_insts [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_route_insts [$inst getName] 1
  }

  # Patch rectangles of the routed nets, which a held net must keep
  file mkdir $work_dir
  write_def $work_dir/eco_route_start.def
  exec python3 $::eco_route_dir/eco_route_patches.py $work_dir/eco_route_start.def \
    $work_dir/eco_route_patches.txt
  set ::eco_route_patches [dict create]
  set in [open $work_dir/eco_route_patches.txt]
  foreach line [split [read $in] "\n"] {
    if { $line ne "" } {
      dict lappend ::eco_route_patches [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $in
  file delete $work_dir/eco_route_start.def
  puts "eco_route: patches of [dict size $::eco_route_patches] nets"

  # Filler masters, to put back the same kinds after the route
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] && [$master getName] ni $masters } {
      lappend masters [$master getName]
    }
  }
  # The timing ECO's R cells need fillers of their own implant next to them.
  foreach name $masters {
    foreach flavour {_ASAP7_75t_R _ASAP7_75t_SL _ASAP7_75t_L} {
      set other [regsub {_ASAP7_75t_[A-Z]+$} $name $flavour]
      if { $other ni $masters && [[ord::get_db] findMaster $other] ne "NULL" } {
        lappend masters $other
      }
    }
  }
  set ::eco_route_fillers $masters
  puts "eco_route: [llength [$block getInsts]] instances, fillers of [llength $masters] masters"
  remove_fillers
}

# A held net goes back to a signal net, with its pins and wire
proc eco_route_release { net hold } {
  lassign $hold wire terms
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if { [info exists ::eco_route_obstructions([$net getName])] } {
    foreach obstruction $::eco_route_obstructions([$net getName]) {
      odb::dbObstruction_destroy $obstruction
    }
    unset ::eco_route_obstructions([$net getName])
  }
  $net clearSpecial
  foreach term $terms {
    $term connect $net
  }
  $wire attach $net
}

# Held nets named in a marker report, by their own name or by a pin
proc eco_route_marker_nets { report held pin_nets } {
  set names {}
  set in [open $report]
  set obstructed 0
  foreach line [split [read $in] "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      # Split on white space: read as a Tcl list, the names would lose their
      # escapes (u_range_scorer.lookup\[6\]) and match no net.
      set obstructed 0
      foreach source [regexp -all -inline {\S+} $sources] {
        if { [regexp {^net:(.*)$} $source -> name] } {
          lappend names $name
        } elseif { [regexp {^iterm:(.*)$} $source -> pin] && [dict exists $pin_nets $pin] } {
          lappend names [dict get $pin_nets $pin]
        } elseif { $source eq "obstruction:" } {
          set obstructed 1
        }
      }
      continue
    }
    # An obstruction has no name in the report: the held nets whose
    # obstructions on the marker's layer lie within 0.1 um of it
    if { $obstructed && [regexp {bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)} \
           $line -> x1 y1 x2 y2 layer] } {
      set names [concat $names [eco_route_obstruction_nets $layer $x1 $y1 $x2 $y2 0.1]]
      set obstructed 0
    }
  }
  close $in
  set nets {}
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if { $net ne "NULL" && [dict exists $held $net] } {
      lappend nets $net
    }
  }
  return $nets
}

# Held nets with an obstruction on layer within margin (um) of a box (um)
proc eco_route_obstruction_nets { layer x1 y1 x2 y2 margin } {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set bx1 [expr { round(($x1 - $margin) * $unit) }]
  set by1 [expr { round(($y1 - $margin) * $unit) }]
  set bx2 [expr { round(($x2 + $margin) * $unit) }]
  set by2 [expr { round(($y2 + $margin) * $unit) }]
  set names {}
  foreach {name box} $::eco_route_held_boxes {
    lassign $box nx1 ny1 nx2 ny2
    if { $nx1 > $bx2 || $nx2 < $bx1 || $ny1 > $by2 || $ny2 < $by1 } {
      continue
    }
    foreach obstruction $::eco_route_obstructions($name) {
      set box [$obstruction getBBox]
      if { [[$box getTechLayer] getName] eq $layer && [$box xMin] <= $bx2 && [$box xMax] >= $bx1
           && [$box yMin] <= $by2 && [$box yMax] >= $by1 } {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Check areas: the tiles (CHECK_TILE square) that a rerouted wire or a new
# cell covers, widened by CHECK_HALO, merged along each band of tiles into
# boxes of at most CHECK_AREA, since the checker's memory follows its box's
# area (about 3 GB for 1,200 um2 on this block).
set ::eco_route_check_tile 5000
set ::eco_route_check_halo 500
set ::eco_route_check_band 8
set ::eco_route_check_area 1500000000

proc eco_route_check_boxes { nets insts } {
  set block [ord::get_db_block]
  set tile $::eco_route_check_tile
  set halo $::eco_route_check_halo
  set die [$block getDieArea]
  set marked [dict create]
  set rects {}
  foreach net $nets {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
  }
  foreach inst $insts {
    set box [$inst getBBox]
    lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set c1 [expr { max(0, ($x1 - $halo - [$die xMin]) / $tile) }]
    set c2 [expr { ($x2 + $halo - [$die xMin]) / $tile }]
    set r1 [expr { max(0, ($y1 - $halo - [$die yMin]) / $tile) }]
    set r2 [expr { ($y2 + $halo - [$die yMin]) / $tile }]
    for { set c $c1 } { $c <= $c2 } { incr c } {
      for { set r $r1 } { $r <= $r2 } { incr r } {
        dict set marked $c,$r 1
      }
    }
  }
  # Bands of rows; in each band, runs of columns with a marked tile
  set bands [dict create]
  dict for {key -} $marked {
    lassign [split $key ,] c r
    set band [expr { $r / $::eco_route_check_band }]
    dict lappend bands $band [list $c $r]
  }
  set boxes {}
  foreach band [lsort -integer [dict keys $bands]] {
    set columns [dict create]
    foreach cell [dict get $bands $band] {
      lassign $cell c r
      if { [dict exists $columns $c] } {
        lassign [dict get $columns $c] lo hi
        dict set columns $c [list [expr { min($lo, $r) }] [expr { max($hi, $r) }]]
      } else {
        dict set columns $c [list $r $r]
      }
    }
    set run {}
    foreach c [concat [lsort -integer [dict keys $columns]] end] {
      if { $run ne "" } {
        lassign $run c1 c2 lo hi
        if { $c ne "end" && $c == $c2 + 1 } {
          lassign [dict get $columns $c] l h
          set l [expr { min($lo, $l) }]
          set h [expr { max($hi, $h) }]
          if { ($c + 1 - $c1) * $tile * ($h + 1 - $l) * $tile <= $::eco_route_check_area } {
            set run [list $c1 $c $l $h]
            continue
          }
        }
        lappend boxes [list [expr { [$die xMin] + $c1 * $tile }] [expr { [$die yMin] + $lo * $tile }] \
          [expr { min([$die xMax], [$die xMin] + ($c2 + 1) * $tile) }] \
          [expr { min([$die yMax], [$die yMin] + ($hi + 1) * $tile) }]]
      }
      if { $c ne "end" } {
        lassign [dict get $columns $c] l h
        set run [list $c $c $l $h]
      }
    }
  }
  return $boxes
}

# The router's checker over the check areas. Returns the number of markers
# that name a rerouted net or a new cell together with another net or cell
# (rerouted nets from different routing sessions count as others: sessions
# maps a net to the session that last routed it), the held nets that they
# name, and the number of them that name no held net.
proc eco_route_check { rerouted new_insts report_dir { sessions {} } } {
  set block [ord::get_db_block]
  set ours [dict create]
  set nets {}
  foreach name $rerouted {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "eco_route: no rerouted net $name"
    }
    dict set ours net:$name 1
    lappend nets $net
  }
  set insts {}
  foreach name $new_insts {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "eco_route: no new cell $name"
    }
    dict set ours inst:$name 1
    lappend insts $inst
  }
  # Held: every other net with a wire; a pin stands for its net
  set held_names [dict create]
  set pin_nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $ours net:[$net getName]] } {
      continue
    }
    dict set held_names [$net getName] 1
    foreach iterm [$net getITerms] {
      dict set pin_nets "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]
    }
  }
  set boxes [eco_route_check_boxes $nets $insts]
  set start [clock seconds]
  set markers 0
  set old 0
  set own 0
  set fixed 0
  set blocking [dict create]
  set marker_nets [dict create]
  set out [open $report_dir/eco_route_check.rpt w]
  set i 0
  foreach box $boxes {
    set report $report_dir/eco_route_check_box.rpt
    file delete $report
    drt::check_drc -box $box -output_file $report -marker_name eco_route_check_$i
    if { ![file exists $report] } {
      close $out
      error "eco_route: the checker wrote no report for box $box"
    }
    set in [open $report]
    set lines [split [read $in] "\n"]
    close $in
    set type ""
    set is_ours 0
    foreach line $lines {
      if { [regexp {^violation type: (.*)$} $line -> type] } {
        continue
      }
      if { [regexp {^\s*bbox = (.*)$} $line -> where] } {
        # Each marker once, at its place in the report of the box holding it
        if { $is_ours } {
          puts $out "$type: [join $sources] at $where"
        }
        continue
      }
      if { ![regexp {^\s*srcs:(.*)$} $line -> list] } {
        continue
      }
      set sources {}
      foreach source [regexp -all -inline {\S+} $list] {
        if { [regexp {^iterm:(.*)$} $source -> pin] && [dict exists $pin_nets $pin] } {
          set source net:[dict get $pin_nets $pin]
        }
        lappend sources $source
      }
      set is_ours 0
      set others {}
      foreach source [lsort -unique $sources] {
        if { [dict exists $ours $source] } {
          set is_ours 1
        } else {
          lappend others $source
        }
      }
      if { !$is_ours } {
        incr old
        continue
      }
      if { $others eq "" } {
        # Between rerouted wires and new cells alone: if one routing session
        # routed every net in it, the router's own check passed it, and it is
        # listed, not counted. Nets routed in different sessions (a pass and
        # a repair) were held to each other and are counted.
        set routed_in {}
        foreach source [lsort -unique $sources] {
          if { [regexp {^net:(.*)$} $source -> name] } {
            if { [dict exists $sessions $name] } {
              lappend routed_in [dict get $sessions $name]
            } else {
              lappend routed_in pass
            }
          }
        }
        if { [llength [lsort -unique $routed_in]] < 2 } {
          incr own
          set is_ours 0
          puts $out "not counted, $type: [join $sources]"
          continue
        }
      }
      incr markers
      foreach source $sources {
        if { [regexp {^net:(.*)$} $source -> name] } {
          set net [$block findNet $name]
          if { $net ne "NULL" && ![$net isSpecial] } {
            dict set marker_nets $name 1
          }
        }
      }
      set releasable 0
      foreach source $others {
        if { [regexp {^net:(.*)$} $source -> name] && [dict exists $held_names $name] } {
          dict set blocking $name 1
          set releasable 1
        }
      }
      if { !$releasable } {
        incr fixed
      }
    }
    incr i
  }
  close $out
  puts "eco_route: check of [llength $boxes] boxes, $markers markers between a\
    rerouted net or new cell and another net or cell, [dict size $blocking] held nets\
    in them, $fixed markers with no held net; not counted: $own among rerouted nets\
    of one routing session and new cells alone, $old without them; [expr { [clock seconds] - $start }] s"
  set out [open $report_dir/eco_route_check_nets.txt w]
  puts -nonewline $out [join [dict keys $marker_nets] "\n"]
  close $out
  return [list $markers [dict keys $blocking] $fixed]
}

proc eco_route_finish { nets report_dir } {
  set block [ord::get_db_block]
  file mkdir $report_dir

  # Touched nets lose their wires
  set touched [dict create]
  foreach name $nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "eco_route: no net $name"
    }
    dict set touched $name 1
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }

  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25

  # Every other routed net is held
  set start [clock seconds]
  set held [dict create]
  set pin_nets [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $touched [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      set terms [eco_route_hold_net $net $wire]
      dict set held $net [list $wire $terms]
      foreach iterm $terms {
        dict set pin_nets "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]
      }
    }
  }
  puts "eco_route: [dict size $held] nets held, [llength $nets] to route,\
    [expr { [clock seconds] - $start }] s"

  foreach net [$block getNets] {
    $net clearGuides
  }
  global_route -allow_congestion
  set report $report_dir/eco_route_drc.rpt
  detailed_route -output_drc $report -droute_end_iter $::eco_route_end_iteration -verbose 1
  set markers [drt::detailed_route_num_drvs]

  # Held nets that markers name, for the caller to route in a next pass
  set blocking {}
  if { $markers > 0 } {
    foreach net [eco_route_marker_nets $report $held $pin_nets] {
      lappend blocking [$net getName]
    }
  }

  # Held nets get their wires back
  dict for {net hold} $held {
    eco_route_release $net $hold
  }

  filler_placement $::eco_route_fillers
  global_connect

  set after [eco_route_wire_sums]
  set rerouted {}
  dict for {name sum} $after {
    if { ![dict exists $::eco_route_sums $name] || [dict get $::eco_route_sums $name] ne $sum } {
      lappend rerouted $name
    }
  }
  set out [open $report_dir/eco_route_nets.txt w]
  puts $out [join $rerouted "\n"]
  close $out

  # New cells, for the checker's session
  set out [open $report_dir/eco_route_new_insts.txt w]
  foreach inst [$block getInsts] {
    if { ![dict exists $::eco_route_insts [$inst getName]] && ![[$inst getMaster] isFiller] } {
      puts $out [$inst getName]
    }
  }
  close $out
  puts "eco_route: markers $markers, nets rerouted [llength $rerouted],\
    held nets in markers [llength $blocking]"
  return [list $markers $rerouted $blocking]
}
