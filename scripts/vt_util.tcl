# Vt mix and utilization of a database, and the specification's SLVT limit

set stage [expr { [info exists ::env(STAGE)] ? $::env(STAGE) : "6_final" }]
set database $::env(RESULTS)/$stage.odb
if { ![file exists $database] } {
  puts "vt_util: no database $database"
  puts "vt_util: FAIL"
  exit 1
}
read_db $database

# Cells by kind and flavour
# Taps, decaps and fillers are physical only and are left out of the counts
# and the cell area. Tie cells, clock buffers and clock gates are counted.
set counts {LVT 0 SLVT 0 RVT 0}
set flavours {L LVT SL SLVT R RVT}
set left_out {taps 0 decaps 0 fillers 0 macros 0}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    dict incr left_out macros
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    dict incr left_out taps
    set tap_area [expr { $tap_area + $area }]
  } elseif { [$master getType] eq "CORE_SPACER" } {
    dict incr left_out [expr { [string match DECAP* $name] ? "decaps" : "fillers" }]
  } elseif { [regexp {_ASAP7_75t_(L|SL|R)$} $name -> suffix] } {
    dict incr counts [dict get $flavours $suffix]
    set cell_area [expr { $cell_area + $area }]
  } elseif { $name ni $unknown } {
    lappend unknown $name
  }
}

set problems {}
if { [llength $unknown] > 0 } {
  lappend problems "no Vt flavour for [join $unknown {, }]"
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
set free_area [expr { $core_area - $macro_area }]
if { $cells == 0 || $free_area <= 0.0 } {
  puts "vt_util: $database has $cells standard cells and [format %.1f $free_area] um2 of core outside the macros"
  puts "vt_util: FAIL"
  exit 1
}

# Report
puts "database $database"
puts [format "standard cells %d (left out: %d taps, %d decaps, %d fillers, %d macros)" $cells \
  {*}[dict values $left_out]]
puts [format "%-8s %8s %7s" flavour cells share]
dict for {flavour count} $counts {
  puts [format "%-8s %8d %6.1f%%" $flavour $count [expr { 100.0 * $count / $cells }]]
}

set slvt_limit 35.0
set slvt_share [expr { 100.0 * [dict get $counts SLVT] / $cells }]
puts [format "SLVT share %.1f%% of standard cells, limit %.0f%%" $slvt_share $slvt_limit]
if { $slvt_share > $slvt_limit } {
  lappend problems [format "SLVT share %.1f%% is over the specification's %.0f%%" $slvt_share $slvt_limit]
}

puts [format "standard-cell area %.1f um2 (taps %.1f um2 more)" $cell_area $tap_area]
puts [format "macro area %.1f um2" $macro_area]
puts [format "core area %.1f um2 (%.2f x %.2f um)" $core_area [ord::dbu_to_microns [$core dx]] \
  [ord::dbu_to_microns [$core dy]]]
puts [format "utilization %.1f%% (standard cells and macros over the core)" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
puts [format "standard-cell utilization %.1f%% of the %.1f um2 outside the macros" \
  [expr { 100.0 * $cell_area / $free_area }] $free_area]

foreach problem $problems {
  puts "vt_util: $problem"
}
if { [llength $problems] > 0 } {
  puts "vt_util: FAIL"
  exit 1
}
puts "vt_util: PASS"
