# Spare cell groups on the routed release 1.1 database

set root [file normalize [file join [file dirname [info script]] ..]]

foreach name {ECO_IN ECO_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "eco: $name is not set"
    exit 1
  }
}
file mkdir $::env(ECO_OUT)

read_db $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set unit [$block getDbUnitsPerMicron]
source $root/flow/eco_route.tcl

set log [open $::env(ECO_OUT)/eco_spares.txt w]
proc note { text } {
  puts "eco: $text"
  puts $::log $text
  flush $::log
}
proc fail { text } {
  note "error: $text"
  exit 1
}

set start_insts [llength [$block getInsts]]
eco_route_begin $::env(ECO_OUT)

# Group mix
# Kind, master, count and the tie that its inputs take. Inputs are tied so
# that each gate rests with its output at a fixed level.
set mix {
  flop SDFHx1_ASAP7_75t_L  2 lo
  xor  XOR2x2_ASAP7_75t_SL 1 lo
  ao   AO22x1_ASAP7_75t_L  2 lo
  aoi  AOI21x1_ASAP7_75t_L 1 lo
  oai  OAI21x1_ASAP7_75t_L 1 hi
  nand NAND2x1_ASAP7_75t_L 2 hi
  nor  NOR2x1_ASAP7_75t_L  2 lo
  buf  BUFx2_ASAP7_75t_L   3 lo
  inv  INVx2_ASAP7_75t_L   2 lo
}
set ties {tiehi TIEHIx1_ASAP7_75t_L H hi tielo TIELOx1_ASAP7_75t_L L lo}
foreach {kind name count tie} $mix {
  if { [$db findMaster $name] eq "NULL" } {
    fail "no master $name"
  }
}

set fresh [expr { [$block findInst spare_g00_tiehi] eq "NULL" }]
if { ![info exists ::env(ECO_SPARES_UNDER)] || $::env(ECO_SPARES_UNDER) eq "" } {
  fail "ECO_SPARES_UNDER is not set"
}
if { $fresh } {
  source $root/flow/eco_spares_place.tcl
}
set under_by_group [dict create]
set in [open $::env(ECO_SPARES_UNDER)]
foreach line [split [string trim [read $in]] "\n"] {
  # Names keep their escaped brackets, so the line is not read as a list
  if { [regexp {^(\S+) (\S+)$} $line -> group name] } {
    dict lappend under_by_group $group $name
  } elseif { $line ne "" } {
    fail "unparsed line in $::env(ECO_SPARES_UNDER): $line"
  }
}
close $in

# Routing sessions
# The detailed router keeps memory for every region that it routes in, and
# the groups span the die: routed in one session, the tie nets took 49 GB
# at 40% of the first iteration and the session was killed (run record
# "Spare cells"). So the groups are routed in horizontal bands, one session
# a band, each starting from the database of the one before.
set batch [expr { [info exists ::env(ECO_SPARES_BATCH)] ? $::env(ECO_SPARES_BATCH) : 1 }]
set batches [expr { [info exists ::env(ECO_SPARES_BATCHES)] ? $::env(ECO_SPARES_BATCHES) : 1 }]
set core [$block getCoreArea]
set group_boxes [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(spare_g\d+)_} [$inst getName] -> group] } {
    set box [$inst getBBox]
    if { [dict exists $group_boxes $group] } {
      lassign [dict get $group_boxes $group] y1 y2
      dict set group_boxes $group [list [expr { min($y1, [$box yMin]) }] [expr { max($y2, [$box yMax]) }]]
    } else {
      dict set group_boxes $group [list [$box yMin] [$box yMax]]
    }
  }
}
set band_groups {}
dict for {group span} $group_boxes {
  lassign $span y1 y2
  set band [expr { min($batches, 1 + (($y1 + $y2) / 2 - [$core yMin]) * $batches / ([$core yMax] - [$core yMin])) }]
  if { $band == $batch || ([info exists ::env(ECO_SPARES_STOP)] && $::env(ECO_SPARES_STOP) eq "place") } {
    lappend band_groups $group
  }
}
note "session $batch of $batches: [llength $band_groups] groups"

# Ties of a group: its own TIEHI and TIELO nets, on every spare input
proc tie_group { group } {
  set block [ord::get_db_block]
  set hi [odb::dbNet_create $block ${group}_hi]
  set lo [odb::dbNet_create $block ${group}_lo]
  foreach {kind name output net} $::ties {
    [[$block findInst ${group}_$kind] findITerm $output] connect [set $net]
  }
  foreach {kind name count tie} $::mix {
    for {set i 0} {$i < $count} {incr i} {
      foreach iterm [[$block findInst ${group}_$kind$i] getITerms] {
        set mterm [$iterm getMTerm]
        # The flops' CLK is a CLOCK pin, not a SIGNAL one
        if { [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT" } {
          $iterm connect [set $tie]
        }
      }
    }
  }
}
foreach group $band_groups {
  tie_group $group
}

if { [info exists ::env(ECO_SPARES_STOP)] && $::env(ECO_SPARES_STOP) eq "place" } {
  filler_placement $::eco_route_fillers
  global_connect
  write_db $::env(ECO_OUT)/6_0_place.odb
  note "placed database written, no routing"
  exit 0
}

# Nets to route
# The band's tie nets and the 1.1 nets over its spare flops, and in the first
# session the scorer's rerouted clock net of 1.1, which is routed again with
# its double-spacing rule.
set touched [dict create]
foreach group $band_groups {
  dict set touched ${group}_hi 1
  dict set touched ${group}_lo 1
  if { [dict exists $under_by_group $group] } {
    foreach name [dict get $under_by_group $group] {
      dict set touched $name 1
    }
  }
}
set clock_net {clknet_0_u_range_scorer.g_acc\[0\].sum_clk}
set net [$block findNet $clock_net]
if { $net eq "NULL" } {
  fail "no net $clock_net"
}
if { [$net getNonDefaultRule] eq "NULL" } {
  fail "$clock_net has no non-default rule"
}
if { $batch == 1 } {
  note "$clock_net keeps its rule [[$net getNonDefaultRule] getName]"
  dict set touched $clock_net 1
}

# Held nets that blocked an earlier pass are routed as well
if { [info exists ::env(ECO_ROUTE_RELEASE)] && [file exists $::env(ECO_ROUTE_RELEASE)] } {
  set in [open $::env(ECO_ROUTE_RELEASE)]
  foreach name [split [string trim [read $in]] "\n"] {
    if { [$block findNet $name] eq "NULL" } {
      fail "no net $name to release"
    }
    dict set touched $name 1
  }
  close $in
}
if { [info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne "" } {
  set ::eco_route_end_iteration $::env(ECO_ROUTE_ITERATIONS)
}

set nets [dict keys $touched]
note "nets to route: [llength $nets]"
lassign [eco_route_finish $nets $::env(ECO_OUT)] markers rerouted blocking
note "router markers $markers, nets rerouted [llength $rerouted], held nets in markers [llength $blocking]"
set out [open $::env(ECO_OUT)/eco_route_blocking.txt w]
puts -nonewline $out [join $blocking "\n"]
close $out

# Router markers on the clock net
set clock_markers 0
set out [open $::env(ECO_OUT)/eco_spares_clock_markers.txt w]
set in [open $::env(ECO_OUT)/eco_route_drc.rpt]
set type ""
foreach line [split [read $in] "\n"] {
  if { [regexp {^violation type: (.*)$} $line -> type] } {
    continue
  }
  if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
    set ours [expr { [string first "net:$clock_net" $sources] >= 0 }]
    continue
  }
  if { [regexp {^\s*bbox = (.*)$} $line -> where] && $ours } {
    puts $out "$type at $where"
    incr clock_markers
  }
}
close $in
close $out
note "router markers on $clock_net: $clock_markers"

write_db $::env(ECO_OUT)/6_1_fill.odb
note "cells: [llength [$block getInsts]] (session start: $start_insts)"
close $log

# Exit 2 asks for another pass with the blocking nets released, 3 leaves
# markers on no held net to the checker.
if { $markers != 0 } {
  exit [expr { [llength $blocking] > 0 ? 2 : 3 }]
}
