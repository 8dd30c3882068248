# Routing of the nets that an ECO touches on the routed database
#
# The detailed router, reading the routed block back, flags about a thousand
# spacing markers on nets that nobody changed and then reroutes them (run
# record "ECO routing baseline"). So every net that the ECO does not touch is
# held: its wire is set aside and its shapes stand in as special wiring, which
# the router treats as fixed. After the route the special shapes go and each
# held net gets its own wire back unchanged.

# Detailed router end iteration, as DETAILED_ROUTE_END_ITERATION in flow/route.mk
if { ![info exists ::eco_route_end_iteration] } {
  set ::eco_route_end_iteration 20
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

# A net's wire shapes as special wiring. Its cell pins are taken off it, since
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
  $wire detach
  set terms {}
  foreach iterm [$net getITerms] {
    $iterm disconnect
    lappend terms $iterm
  }
  $net setSpecial
  return $terms
}

proc eco_route_begin { } {
  set block [ord::get_db_block]
  set ::eco_route_sums [eco_route_wire_sums]

  # Filler masters, to put back the same kinds after the route
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isFiller] && [$master getName] ni $masters } {
      lappend masters [$master getName]
    }
  }
  set ::eco_route_fillers $masters
  puts "eco_route: [llength [$block getInsts]] instances, fillers of [llength $masters] masters"
  remove_fillers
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

  # Every other routed net is held
  set start [clock seconds]
  set held [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $touched [$net getName]] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      dict set held $net [list $wire [eco_route_hold_net $net $wire]]
    }
  }
  puts "eco_route: [dict size $held] nets held, [llength $nets] to route,\
    [expr { [clock seconds] - $start }] s"

  # The stored guides of the first route would be read for every net.
  foreach net [$block getNets] {
    $net clearGuides
  }

  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -verbose
  detailed_route -output_drc $report_dir/eco_route_drc.rpt \
    -droute_end_iter $::eco_route_end_iteration -verbose 1 \
    -drc_report_iter_step 1
  set markers [drt::detailed_route_num_drvs]

  # Held nets get their wires back
  dict for {net hold} $held {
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
  puts "eco_route: markers $markers, nets rerouted [llength $rerouted]"
  return [list $markers $rerouted]
}
