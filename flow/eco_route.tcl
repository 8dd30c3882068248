# Routing of the nets that an ECO touches on the routed database
#
# The detailed router, reading the routed block back, flags about a thousand
# spacing markers on nets that nobody changed and then reroutes them (run
# record "ECO routing baseline"). So every net that the ECO does not touch is
# held: its wire is set aside and its shapes stand in as special wiring, which
# the router treats as fixed. After the route the special shapes go and each
# held net gets its own wire back unchanged. A held net that blocks the new
# routes cannot be moved, so the caller routes again with it released: a
# second global route in one session leaves released nets unconnected
# (DRT-0218), and the incremental one crashes on them.

# Detailed router end iteration, as DETAILED_ROUTE_END_ITERATION in flow/route.mk
if { ![info exists ::eco_route_end_iteration] } {
  set ::eco_route_end_iteration 20
}


set ::eco_route_dir [file dirname [file normalize [info script]]]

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

proc eco_route_begin { work_dir } {
  set block [ord::get_db_block]
  set ::eco_route_sums [eco_route_wire_sums]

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
  foreach line [split [read $in] "\n"] {
    if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
      continue
    }
    foreach source $sources {
      if { [regexp {^net:(.*)$} $source -> name] } {
        lappend names $name
      } elseif { [regexp {^iterm:(.*)$} $source -> pin] && [dict exists $pin_nets $pin] } {
        lappend names [dict get $pin_nets $pin]
      }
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
  puts "eco_route: markers $markers, nets rerouted [llength $rerouted],\
    held nets in markers [llength $blocking]"
  return [list $markers $rerouted $blocking]
}
