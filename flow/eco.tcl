# Timing ECO on the routed block, as a stage of its own
#
# Reads the routed database (ECO_IN) and the parasitics that sign-off
# extracted from it (ECO_SPEF_DIR/slow.spef and fast.spef), repairs slew,
# capacitance and hold with the resizer, places the new and resized cells, rips up the wires
# of every net whose pins changed or moved, and routes those again. Writes
# ECO_OUT/6_1_fill.odb and its SDC, which the flow's final report and GDS
# steps then read.
#
# Status: its runs so far stopped short (runs/eco.rst). The incremental
# global route below gave every net a guide, and detailed_route then re-routed
# the whole die.
#
# Environment: ECO_IN, ECO_SPEF_DIR, ECO_OUT, FLOW_SDC, PLATFORM_DIR,
# FILL_CELLS, DONT_USE, HOLD_MARGIN (ps), REPORTS.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/scripts/libs.tcl

foreach name {ECO_IN ECO_SPEF_DIR ECO_OUT FLOW_SDC PLATFORM_DIR REPORTS FILL_CELLS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "eco: $name is not set"
    exit 1
  }
}
foreach corner {slow fast} {
  if { ![file exists $::env(ECO_SPEF_DIR)/$corner.spef] } {
    puts "eco: no $::env(ECO_SPEF_DIR)/$corner.spef"
    exit 1
  }
}

rayl_read_libs {slow fast}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $root/flow/final_pre.tcl
if { [info exists ::env(DONT_USE)] && $::env(DONT_USE) ne "" } {
  set_dont_use $::env(DONT_USE)
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

proc eco_report { when } {
  foreach corner {slow fast} {
    puts [format "eco: %s %s setup %.1f ps hold %.1f ps" $when $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  puts [format "eco: %s setup TNS %.1f ps" $when [total_negative_slack -max]]
}
eco_report before

# Where every instance stands now
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
set hold_margin [expr { [info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 0 }]
# Setup is met in sign-off's modes. The flow SDC leaves scan_en free, so its
# setup misses are scan_en paths, which sign-off holds by case analysis, and
# repair_timing -setup on this database crashed (segmentation fault in
# RepairSetup, ECO run 1). Slew and capacitance are repaired, then hold with
# scan_en free, which covers the shift paths too.
repair_design -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose

# Nets on the pins of every new, resized or moved instance lose their wires
set nets {}
set changed 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  if { [[$inst getMaster] isFiller] } {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] $net
    }
  }
}
set ripped 0
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
puts "eco: $changed instances new, resized or moved; $ripped nets ripped up"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 3 } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1
  incr antenna_rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -placement
file mkdir $::env(ECO_OUT)
write_db $::env(ECO_OUT)/6_1_fill.odb
foreach name {6_1_fill 6_final} {
  file copy -force [file rootname $::env(ECO_IN)].sdc $::env(ECO_OUT)/$name.sdc
}
puts "eco: written $::env(ECO_OUT)/6_1_fill.odb"
