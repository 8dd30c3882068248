# Insertion delay and skew of core_clk and cfg_clk on a database with its
# clock trees built, at one corner (one corner a session, as sign-off reads
# them), and the limits of the specification's "Clock structure and test":
#
#   - the two clocks' mean register insertion delays within 20 ps,
#   - the registers of each clock within a 100 ps spread (skew),
#   - every macro clock pin from 80 ps early to 10 ps late against core_clk's
#     register mean (the tree aims 40 ps early, for the SRAMs' input hold).
#
# Environment: RESULTS (results folder), STAGE (database name, default
# 6_final), CORNER (slow or fast), SPEF (optional; without it, placement
# parasitics), SPARES (optional; a spare list whose registers have no clock
# on purpose). Prints one line per figure and "clock_report: PASS" or
# "clock_report: FAIL" with each miss, and exits 1 on a miss.

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/scripts/libs.tcl
set corner $::env(CORNER)

# Spare list: a "#" header, then "instance cell x y group" lines
set spares {}
if { [info exists ::env(SPARES)] && $::env(SPARES) ne "" } {
  if { [catch { set handle [open $::env(SPARES)]; set text [read $handle]; close $handle } message] } {
    puts "clock_report: cannot read spare list: $message"
    puts "clock_report: FAIL"
    exit 1
  }
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    if { [llength $words] == 0 || [string match #* [lindex $words 0]] } {
      continue
    }
    if { [llength $words] != 5 || ![regexp {^-?\d+(\.\d+)? -?\d+(\.\d+)? \d+$} [lrange $words 2 end]] } {
      puts "clock_report: $::env(SPARES) line $number is not \"instance cell x y group\": $line"
      puts "clock_report: FAIL"
      exit 1
    }
    dict set spares [lindex $words 0] 1
  }
}

set stage [expr { [info exists ::env(STAGE)] ? $::env(STAGE) : "6_final" }]
rayl_read_libs [list $corner]
read_db $::env(RESULTS)/$stage.odb
set ::clock_tree_built 1
read_sdc $root/constraints/rayl_func.sdc
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] && $::env(SPEF) ne "" } {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set limit_between 20.0
set limit_skew 100.0
set limit_macro_early 80.0
set limit_macro_late 10.0

set block [ord::get_db_block]

# The clock port that drives a clock pin, and the number of clock gates on
# the way, traced through the tree's buffers, inverters and gates
proc rayl_trace { iterm } {
  set net [$iterm getNet]
  set gates 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return [list "" $gates]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [list "" $gates]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      incr gates
      set input [$inst findITerm CLK]
    } elseif { [string match BUF* $master] || [string match INV* $master] } {
      set input [$inst findITerm A]
    } else {
      return [list "" $gates]
    }
    set net [$input getNet]
  }
  return [list "" $gates]
}

# Late rise arrival at a clock pin, in ps
proc rayl_arrival { name } {
  return [get_property [get_pins $name] arrival_max_rise]
}

set groups {}
set macro_pins {}
set untraced 0
set spare_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set mname [$master getName]
  if { [$master isBlock] } {
    foreach pin {clk wclk rclk} {
      set iterm [$inst findITerm $pin]
      if { $iterm != "NULL" } {
        lappend macro_pins [list [$inst getName]/$pin [rayl_trace $iterm]]
      }
    }
    continue
  }
  if { ![string match SDF* $mname] && ![string match DFF* $mname] } {
    continue
  }
  if { [dict exists $spares [$inst getName]] } {
    incr spare_registers
    continue
  }
  set iterm [$inst findITerm CLK]
  lassign [rayl_trace $iterm] port gates
  if { $port eq "" } {
    incr untraced
    continue
  }
  set kind [expr { $gates > 0 ? "gated" : "free" }]
  set time [rayl_arrival [$inst getName]/CLK]
  dict lappend groups $port,all $time
  dict lappend groups $port,$kind $time
}

proc rayl_stats { times } {
  set n [llength $times]
  set mean [expr { [tcl::mathop::+ {*}$times] / $n }]
  return [list $n [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

if { [info exists ::env(SPARES)] && $::env(SPARES) ne "" } {
  set absent 0
  foreach name [dict keys $spares] {
    if { [$block findInst $name] == "NULL" } {
      incr absent
    }
  }
  puts [format "%s spares %d listed: %d registers left out, %d not registers, %d not in the design" \
    $corner [dict size $spares] $spare_registers [expr { [dict size $spares] - $spare_registers - $absent }] $absent]
}

set misses {}
if { $untraced > 0 } {
  lappend misses "$untraced registers whose clock pin traces to no clock port"
}
foreach clock {core_clk cfg_clk} {
  if { ![dict exists $groups $clock,all] } {
    lappend misses "$clock reaches no register"
    continue
  }
  foreach kind {all free gated} {
    if { ![dict exists $groups $clock,$kind] } {
      continue
    }
    lassign [rayl_stats [dict get $groups $clock,$kind]] n low mean high
    puts [format "%s %s %s registers %d: insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
      $corner $clock $kind $n $low $mean $high [expr { $high - $low }]]
    set mean_of($clock,$kind) $mean
    if { $kind eq "all" && $high - $low > $limit_skew } {
      lappend misses [format "%s register skew %.1f ps over %.0f" $clock [expr { $high - $low }] $limit_skew]
    }
  }
}
if { [info exists mean_of(core_clk,all)] && [info exists mean_of(cfg_clk,all)] } {
  set between [expr { $mean_of(cfg_clk,all) - $mean_of(core_clk,all) }]
  puts [format "%s cfg_clk mean minus core_clk mean: %.1f ps" $corner $between]
  if { abs($between) > $limit_between } {
    lappend misses [format "clocks' mean insertion %.1f ps apart, over %.0f" $between $limit_between]
  }
}
if { [llength $macro_pins] != 17 } {
  lappend misses "[llength $macro_pins] macro clock pins found, 17 expected"
}
foreach entry $macro_pins {
  lassign $entry name trace
  lassign $trace port gates
  if { $port ne "core_clk" } {
    lappend misses "$name is not on the core_clk tree"
    continue
  }
  set time [rayl_arrival $name]
  if { ![info exists mean_of(core_clk,all)] } {
    continue
  }
  set offset [expr { $time - $mean_of(core_clk,all) }]
  puts [format "%s macro %s: insertion %.1f ps, %+.1f ps from the register mean" $corner $name $time $offset]
  if { $offset < -$limit_macro_early || $offset > $limit_macro_late } {
    lappend misses [format "%s is %+.1f ps from core_clk's register mean, outside -%.0f to +%.0f" \
      $name $offset $limit_macro_early $limit_macro_late]
  }
}
if { [llength $misses] } {
  foreach miss $misses {
    puts "clock_report: miss: $miss"
  }
  puts "clock_report: FAIL"
  exit 1
}
puts "clock_report: PASS"
