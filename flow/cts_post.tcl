# After the tree: the macros' clock pins go onto the register tree, cfg_clk
# is delayed at its root to core_clk's mean insertion delay, and the SDC is
# read again so that the port budgets count from the built tree before
# timing repair.

set block [ord::get_db_block]
set db [ord::get_db]

# The tree builder gives each tree's root net a non-default rule of double
# spacing, and the root of a gated tree is the clock gate's own output. The
# gate's GCLK pin (ICGx2) is an M1 shape that runs to within 27 nm of both
# rails, so an M2 access to it can stand closer to the M2 rail than the
# rule's 36 nm. The first full route left one such marker (VDD against
# u_traversal.g_entry[17].u_gate.gated_clk at x 102.0, y 28.4 um) through 57
# iterations (run record "Detailed route"). These nets run from the gate to
# the first buffer of its tree, 0.27 to 3.7 um (median 0.7 um) in that
# layout, where double spacing buys nothing, so they route at the default
# rule. Trunks driven by tree buffers keep theirs.
set rayl_ndr_cleared 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  if { [string match ICG* [[[$driver getInst] getMaster] getName]] } {
    $net setNonDefaultRule NULL
    incr rayl_ndr_cleared
  }
}
puts "rayl: default rule on $rayl_ndr_cleared clock-gate output nets"

# Whether an instance is a clock buffer or inverter of the tree
proc rayl_is_tree_cell { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match INV* $name] }]
}

# Whether a net reaches the given clock port through tree cells only
# (no clock gate on the way)
proc rayl_ungated_from { net port } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [expr { [$bterm getName] eq $port }]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![rayl_is_tree_cell $inst] } {
      return 0
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return 0
    }
    set net [$input getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

# The clock port behind a clock net, through buffers, inverters and gates
proc rayl_port_of { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Timing of the bare tree, with the wire settings of cts_pre.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean late insertion delay of the core_clk registers: the macros' target
set total 0.0
set count 0
foreach inst [$block getInsts] {
  set mname [[$inst getMaster] getName]
  if { ![string match SDF* $mname] && ![string match DFF* $mname] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" } {
    continue
  }
  if { [rayl_port_of $clock_net] ne "core_clk" } {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set total [expr { $total + [get_property $pin arrival_max_rise] }]
  incr count
}
set target [expr { $total / $count }]
puts [format "cts_post: core_clk registers' mean insertion %.1f ps (%d registers)" $target $count]

# Taps: buffers of the ungated core_clk tree (clock gates' feeds included),
# with their output's arrival and their centre
set taps {}
foreach inst [$block getInsts] {
  if { ![string match BUF* [[$inst getMaster] getName]] } {
    continue
  }
  set input [$inst findITerm A]
  if { $input == "NULL" || [$input getNet] == "NULL" } {
    continue
  }
  if { ![rayl_ungated_from [$input getNet] core_clk] } {
    continue
  }
  set output [$inst findITerm Y]
  if { [$output getNet] == "NULL" } {
    continue
  }
  set box [$inst getBBox]
  lappend taps [list $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
    [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
puts "cts_post: [llength $taps] buffers on the ungated core_clk tree"

# Each macro gets a buffer at its clock pins, fed from the nearest tree
# buffer that is at least 100 ps early, and then a chain of delay buffers in
# front of it until the macro's clock arrives 40 ps ahead of the registers'
# mean. The SRAMs need 50 ps of hold on every input, so arriving early saves
# a hold buffer chain on each of about 1,080 inputs, and the write paths into
# them are short.
set macro_target [expr { $target - 40.0 }]
set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
# Pins are grouped by the net they came off. A pin behind a clock gate (the
# register files' read and write gates) goes back behind its gate, through its
# own buffer, and only the free pins take a tap on the tree.
set by_group {}
foreach entry $::rayl_macro_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend by_group [list $inst_name $net_name] $pin
}
set feeds {}
dict for {group pins} $by_group {
  lassign $group inst_name net_name
  set macro [$block findInst $inst_name]
  set ys {}
  set xs {}
  foreach pin $pins {
    set box [[$macro findITerm $pin] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set px [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set py [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set mbox [$macro getBBox]
  if { abs($px - [$mbox xMin]) < abs($px - [$mbox xMax]) } {
    set bx [expr { [$mbox xMin] - 1500 }]
  } else {
    set bx [expr { [$mbox xMax] + 1500 }]
  }

  set source_net ""
  set original [$block findNet $net_name]
  if { $original != "NULL" && [$original getFirstOutput] != "NULL" } {
    set driver [[$original getFirstOutput] getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set source_net $original
      set source_name "[$driver getName] (clock gate)"
      set best_arrival [get_property [get_pins [$driver getName]/GCLK] arrival_max_rise]
      set best_distance 0
    }
  }
  if { $source_net eq "" } {
    set best ""
    foreach tap $taps {
      lassign $tap inst arrival tx ty
      if { $arrival > $macro_target - 100.0 } {
        continue
      }
      set distance [expr { abs($tx - $bx) + abs($ty - $py) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $inst
        set best_distance $distance
        set best_arrival $arrival
      }
    }
    if { $best eq "" } {
      error "cts_post: no tree buffer arrives 100 ps before $inst_name's target"
    }
    set source_net [[$best findITerm Y] getNet]
    set source_name [$best getName]
  }

  set name "rayl_macro_clkbuf_[string map {. _} $inst_name]_[join $pins _]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  dict set feeds $group [list $buffer [lindex $pins 0] $bx $py 0]
  puts [format "cts_post: %s (%s, from %s) on %s, fed from %s (arrival %.1f ps, %.1f um away)" \
    $inst_name [join $pins ,] $net_name $name $source_name $best_arrival [ord::dbu_to_microns $best_distance]]
}

# Delay buffers go in front of each macro's buffer, one per round for every
# macro still more than 12 ps early.
for { set round 0 } { $round < 12 } { incr round } {
  global_connect
  estimate_parasitics -placement
  set added 0
  dict for {group feed} $feeds {
    set inst_name [lindex $group 0]
    lassign $feed buffer pin bx py chain
    set arrival [get_property [get_pins $inst_name/$pin] arrival_max_rise]
    if { $macro_target - $arrival <= 12.0 } {
      continue
    }
    set input [$buffer findITerm A]
    set source [$input getNet]
    set name "rayl_macro_clkdly_[string map {. _} $inst_name]_${pin}_$chain"
    set delay [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $source
    [$delay findITerm Y] connect $net
    $input connect $net
    set macro_box [[$block findInst $inst_name] getBBox]
    set away [expr { 2 * $bx > [$macro_box xMin] + [$macro_box xMax] ? 1 : -1 }]
    $delay setLocation [expr { $bx + $away * 600 * ($chain + 1) }] $py
    $delay setPlacementStatus PLACED
    dict set feeds $group [list $buffer $pin $bx $py [expr { $chain + 1 }]]
    incr added
  }
  if { $added == 0 } {
    break
  }
}
dict for {group feed} $feeds {
  set inst_name [lindex $group 0]
  lassign $feed buffer pin bx py chain
  set arrival [get_property [get_pins $inst_name/$pin] arrival_max_rise]
  puts [format "cts_post: %s/%s clock at %.1f ps after %d delay buffers (target %.1f ps)" \
    $inst_name $pin $arrival $chain $macro_target]
}
global_connect

# Insertion delay of each clock at the slow corner, as the port budgets
# measure it (mean of the registers' active-edge latencies)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rayl_insertion { clock } {
  return [mean_clock_arrival $clock slow]
}

# cfg_clk is delayed at its root by a chain of buffers placed at the port,
# until its mean insertion delay is within 8 ps of core_clk's.
set port [$block findBTerm cfg_clk]
set port_box [$port getBBox]
set chain_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set chain_y [expr { [$port_box yMax] + 3000 }]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set core_mean [rayl_insertion core_clk]
set cfg_mean [rayl_insertion cfg_clk]
puts [format "cts_post: insertion before balancing: core_clk %.1f ps, cfg_clk %.1f ps" $core_mean $cfg_mean]
set added 0
proc rayl_add_delay { count } {
  upvar block block port port delay_master delay_master chain_x chain_x chain_y chain_y added added
  for { set i 0 } { $i < $count } { incr i } {
    set root [$port getNet]
    set name "rayl_cfg_clk_delay_$added"
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm [$root getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation $chain_x [expr { $chain_y + 270 * $added }]
    $buffer setPlacementStatus PLACED
    incr added
  }
  global_connect
  estimate_parasitics -placement
}
# One buffer first, to learn a stage's delay; then the rest at once, and at
# most four single steps to finish.
set step 0.0
if { $core_mean - $cfg_mean > 8.0 } {
  set before $cfg_mean
  rayl_add_delay 1
  set cfg_mean [rayl_insertion cfg_clk]
  set step [expr { $cfg_mean - $before }]
  puts [format "cts_post: one delay buffer adds %.1f ps to cfg_clk" $step]
  if { $step <= 1.0 } {
    error "cts_post: a delay buffer on cfg_clk added only $step ps"
  }
  set more [expr { int(floor(($core_mean - $cfg_mean) / $step)) }]
  if { $more > 0 } {
    rayl_add_delay $more
    set cfg_mean [rayl_insertion cfg_clk]
  }
  for { set i 0 } { $i < 4 && $core_mean - $cfg_mean > $step / 2.0 } { incr i } {
    rayl_add_delay 1
    set cfg_mean [rayl_insertion cfg_clk]
  }
}
set core_mean [rayl_insertion core_clk]
puts [format "cts_post: %d delay buffers on cfg_clk; insertion core_clk %.1f ps, cfg_clk %.1f ps" \
  $added $core_mean $cfg_mean]
if { abs($core_mean - $cfg_mean) > 20.0 } {
  error "cts_post: cfg_clk insertion is [expr { $cfg_mean - $core_mean }] ps from core_clk's"
}

# Scan chains follow the built tree
source [file join [file dirname [info script]] scan_reorder.tcl]

# The new cells are legalised, then the SDC is read again with the tree
# built, so that port delays count from the registers' mean clock arrival.
detailed_placement
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
