# Scan enable in mode shift at one corner, on sign-off's extracted parasitics:
# the tree from the scan_en port to the scan enable (SE) of every scan flop
# and every clock gate, and the arrival of scan_en at those pins.
#
# Fails when a scan enable does not trace to scan_en through buffers only
# (or through an odd number of inverters), when a scan enable has no timed
# arrival from scan_en (a constant, or a path that the constraints leave
# out), or when a file is missing. Slack is printed, not judged: sign-off's
# timing check judges it.
#
# Environment: RESULTS (results folder), STAGE (database name, default
# 6_final), CORNER (slow or fast), SIGNOFF_PARASITICS (sign-off's folder of
# extracted parasitics), SDC (default constraints/rayl_shift.sdc), SPARES
# (optional; a spare list whose flops have their scan enable tied on purpose).
# Prints one line per figure and "scan_enable: PASS" or "scan_enable: FAIL".

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/scripts/libs.tcl

proc rayl_fail { problems } {
  foreach problem $problems {
    puts "scan_enable: $problem"
  }
  puts "scan_enable: FAIL"
  exit 1
}

set stage [expr { [info exists ::env(STAGE)] ? $::env(STAGE) : "6_final" }]
set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "" }]
set tags {slow SS fast FF}
if { ![dict exists $tags $corner] } {
  rayl_fail [list "CORNER is '$corner', neither slow nor fast"]
}
set tag [dict get $tags $corner]
set sdc [expr { [info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "$root/constraints/rayl_shift.sdc" }]
set database [file normalize $::env(RESULTS)/$stage.odb]
set parasitics_dir [expr { [info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : "" }]
if { $parasitics_dir eq "" } {
  rayl_fail [list "SIGNOFF_PARASITICS names no folder of sign-off's extracted parasitics"]
}
set spef [file normalize $parasitics_dir/$tag.spef]
foreach file [list $database $spef $sdc] {
  if { ![file exists $file] } {
    rayl_fail [list "no file $file"]
  }
}

# Spare list: a "#" header, then "instance cell x y group" lines
set spares {}
if { [info exists ::env(SPARES)] && $::env(SPARES) ne "" } {
  if { [catch { set handle [open $::env(SPARES)]; set text [read $handle]; close $handle } message] } {
    rayl_fail [list "cannot read spare list: $message"]
  }
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if { [llength $words] == 0 || [string match #* [lindex $words 0]] } {
      continue
    }
    if { [llength $words] != 5 || ![regexp {^-?\d+(\.\d+)? -?\d+(\.\d+)? \d+$} [lrange $words 2 end]] } {
      rayl_fail [list "$::env(SPARES) line $number is not \"instance cell x y group\": $line"]
    }
    dict set spares [lindex $words 0] 1
  }
}

rayl_read_libs [list $corner]
read_db $database
if { [catch { read_spef $spef } message] } {
  rayl_fail [list "SPEF $spef can't be read: $message"]
}
# The SDC measures the port budgets' clock arrival when it is read, so it
# comes after the parasitics.
set ::clock_tree_built 1
if { [catch {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message] } {
  rayl_fail [list "constraints $sdc can't be read: $message"]
}

# Trace a scan enable back to a port through buffers and inverters. Returns
# {port inversions buffers}, or {"" ...} when something else drives it.
proc rayl_trace { iterm } {
  set net [$iterm getNet]
  set inversions 0
  set buffers 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return [list "" $inversions $buffers "no net"]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions $buffers ""]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list "" $inversions $buffers "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^INV} $master] } {
      incr inversions
      incr buffers
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $inversions $buffers "[$inst getName] ($master) drives [$net getName]"]
    }
  }
  return [list "" $inversions $buffers "more than 64 stages"]
}

set block [ord::get_db_block]
set problems {}
set pins(flop) {}
set pins(gate) {}
set skipped 0
set untraced {}
set max_depth 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    set kind flop
  } elseif { [string match ICG* $master] } {
    set kind gate
  } else {
    continue
  }
  set name [$inst getName]
  if { [dict exists $spares $name] } {
    incr skipped
    continue
  }
  set iterm [$inst findITerm SE]
  lassign [rayl_trace $iterm] port inversions buffers reason
  if { $port ne "scan_en" || $inversions % 2 != 0 } {
    if { $port ne "" } {
      set reason "reaches port $port through $inversions inverters"
    }
    lappend untraced "$name/SE: $reason"
    continue
  }
  set max_depth [expr { max($max_depth, $buffers) }]
  lappend pins($kind) [string map {\\ {}} $name]/SE
}
if { [llength $untraced] > 0 } {
  lappend problems "[llength $untraced] scan enables do not trace to scan_en through buffers:"
  foreach line [lrange $untraced 0 9] {
    lappend problems "  $line"
  }
  if { [llength $untraced] > 10 } {
    lappend problems "  and [expr { [llength $untraced] - 10 }] more"
  }
}

puts "database $database"
puts "SPEF $spef"
puts "constraints $sdc"
puts "$corner corner ($tag), mode shift"
puts "scan enables on scan_en: [llength $pins(flop)] scan flops, [llength $pins(gate)] clock gates, $skipped spare flops left out, at most $max_depth buffer stages"

# The timing graph is built by the first timing update
sta::worst_slack_cmd max

# Arrival at the port: the input delay that the SDC gives it
set port_pin [sta::find_pin scan_en]
if { $port_pin == "NULL" || $port_pin eq "" } {
  rayl_fail [concat $problems [list "no pin for the port scan_en"]]
}
set port_late [get_property $port_pin arrival_max_rise]
set port_early [get_property $port_pin arrival_min_rise]
if { ![string is double -strict $port_late] || ![string is double -strict $port_early] } {
  rayl_fail [concat $problems [list "scan_en has no arrival at its port (late '$port_late', early '$port_early'): it is held constant or not constrained"]]
}
puts [format "arrival at the port: late %.1f ps, early %.1f ps (input delay from the clock edge)" $port_late $port_early]

# Latest and earliest arrival at the scan enables, as delay from the port
set untimed {}
foreach kind {flop gate} {
  set late($kind) {}
  set early($kind) {}
  set setup($kind) {}
  set hold($kind) {}
  set slew($kind) {}
  foreach name $pins($kind) {
    set pin [get_pins $name]
    set values {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slack_max slack_min slew_max} {
      lappend values [get_property $pin $property]
    }
    lassign $values max_rise max_fall min_rise min_fall slack_max slack_min slew_max
    set numbers 1
    foreach value [lrange $values 0 5] {
      if { ![string is double -strict $value] || abs($value) > 1e20 } {
        set numbers 0
      }
    }
    if { !$numbers } {
      lappend untimed "$name: [join $values { }]"
      continue
    }
    lappend late($kind) [list [expr { max($max_rise, $max_fall) - $port_late }] $name]
    lappend early($kind) [list [expr { min($min_rise, $min_fall) - $port_early }] $name]
    lappend setup($kind) [list $slack_max $name]
    lappend hold($kind) [list $slack_min $name]
    lappend slew($kind) [list $slew_max $name]
  }
}
if { [llength $untimed] > 0 } {
  lappend problems "[llength $untimed] scan enables have no timed arrival or check from scan_en (a constant, or not constrained):"
  foreach line [lrange $untimed 0 4] {
    lappend problems "  $line"
  }
  if { [llength $untimed] > 5 } {
    lappend problems "  and [expr { [llength $untimed] - 5 }] more"
  }
}

set labels {flop "scan flops" gate "clock gates"}
foreach kind {flop gate} {
  if { [llength $late($kind)] == 0 } {
    lappend problems "no timed scan enable on [dict get $labels $kind]"
    continue
  }
  set latest [lindex [lsort -real -decreasing -index 0 $late($kind)] 0]
  set earliest [lindex [lsort -real -increasing -index 0 $early($kind)] 0]
  set worst_setup [lindex [lsort -real -increasing -index 0 $setup($kind)] 0]
  set worst_hold [lindex [lsort -real -increasing -index 0 $hold($kind)] 0]
  set worst_slew [lindex [lsort -real -decreasing -index 0 $slew($kind)] 0]
  puts [format "%-11s latest %6.1f ps from the port (%s), earliest %6.1f ps (%s)" \
    [dict get $labels $kind] {*}$latest {*}$earliest]
  puts [format "%-11s setup slack %8.1f ps (%s), hold slack %6.1f ps (%s), slew at most %5.1f ps (%s)" \
    [dict get $labels $kind] {*}$worst_setup {*}$worst_hold {*}$worst_slew]
}

puts ""
puts "Latest path from scan_en:"
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -fields {slew cap fanout}
puts "Earliest path from scan_en:"
report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded -fields {slew cap fanout}

if { [llength $problems] > 0 } {
  rayl_fail $problems
}
puts "scan_enable: PASS"
