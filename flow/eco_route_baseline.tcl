# Routing baseline: the release database routed as the ECO routes it, with no
# edit. With every net held the router would have nothing to route and stops
# (DRT-0626), so it routes one scratch net between two scratch buffers in free
# space. They are taken out again before the database is written, and the
# check passes only with 0 markers and no other net rerouted.

foreach name {ECO_IN ECO_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "eco_route_baseline: $name is not set"
    exit 1
  }
}
file mkdir $::env(ECO_OUT)

read_db $::env(ECO_IN)
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_route.tcl]
set start [clock seconds]
eco_route_begin $::env(ECO_OUT)

# A net named in ECO_ROUTE_BREAK loses its wire here, as a faulty edit would
# leave it, and is not passed on to the router's list.
if { [info exists ::env(ECO_ROUTE_BREAK)] && $::env(ECO_ROUTE_BREAK) ne "" } {
  set net [$block findNet $::env(ECO_ROUTE_BREAK)]
  odb::dbWire_destroy [$net getWire]
  puts "eco_route_baseline: wire of $::env(ECO_ROUTE_BREAK) destroyed"
}

# Scratch net in the middle of the core
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set probe_net [odb::dbNet_create $block eco_route_probe]
set probes {}
foreach {name pin dx} {eco_route_probe_a Y 0 eco_route_probe_b A 2000} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { $x + $dx }] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $pin] connect $probe_net
  lappend probes $inst
}
global_connect
set locked {}
foreach inst [$block getInsts] {
  if { $inst ni $probes && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

lassign [eco_route_finish [list eco_route_probe] $::env(ECO_OUT)] markers rerouted
set others [lsearch -all -inline -not -exact $rerouted eco_route_probe]
set probe_routed [expr { "eco_route_probe" in $rerouted && [$probe_net getWire] ne "NULL" }]
foreach inst $probes {
  odb::dbInst_destroy $inst
}
odb::dbNet_destroy $probe_net
set minutes [format %.1f [expr { ([clock seconds] - $start) / 60.0 }]]

write_db $::env(ECO_OUT)/eco_route_baseline.odb
set out [open $::env(ECO_OUT)/eco_route_baseline.txt w]
puts $out "markers $markers"
puts $out "nets_rerouted [llength $others]"
puts $out "probe_routed $probe_routed"
puts $out "minutes $minutes"
puts $out [join $others "\n"]
close $out

if { $markers != 0 || [llength $others] != 0 || !$probe_routed } {
  puts "eco_route_baseline: FAIL, $markers markers, [llength $others] nets rerouted\
    ([lrange $others 0 4]), scratch net routed $probe_routed, $minutes min"
  exit 1
}
puts "eco_route_baseline: PASS, 0 markers, 0 nets rerouted, $minutes min"
