# No-return ECO on the routed release 1.0 database
#
# The added logic comes mapped from flow/eco_no_return_logic.sv (ECO_LOGIC, a
# Yosys JSON netlist). Its inputs are found in the 1.0 netlist by register and
# pin, its new flops take the names that synthesis gives the patched RTL's
# registers, and only the nets whose pins change are routed again.

set root [file normalize [file join [file dirname [info script]] ..]]
package require json

foreach name {ECO_IN ECO_OUT ECO_LOGIC ECO_SDC PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "eco: $name is not set"
    exit 1
  }
}
file mkdir $::env(ECO_OUT)

read_db $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]
if { [$db findMaster BUFx2_ASAP7_75t_R] eq "NULL" } {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
source $root/flow/eco_route.tcl

set log [open $::env(ECO_OUT)/eco_no_return.txt w]
proc note { text } {
  puts "eco: $text"
  puts $::log $text
  flush $::log
}
proc fail { text } {
  note "error: $text"
  exit 1
}

# The database keeps a register's brackets escaped, as in its Verilog name.
proc db_name { name } {
  string map {[ \\[ ] \\]} $name
}
proc find_inst { name } {
  set inst [$::block findInst [db_name $name]]
  if { $inst eq "NULL" } {
    fail "no instance $name"
  }
  return $inst
}
proc pin_net { inst_name pin } {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    fail "$inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

set start_insts [llength [$block getInsts]]
eco_route_begin $::env(ECO_OUT)

# Boundary of the added logic in the 1.0 netlist
set scorer u_range_scorer
set inputs [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set inputs range_stage3_n $bit [pin_net "$scorer.range_stage3\[$bit\]\$_DFF_P_" QN]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set inputs tag_stage6_n $bit [pin_net "$scorer.tag_stage6\[$bit\]\$_DFF_P_" QN]
  dict set inputs retire_tag_n $bit [pin_net "$scorer.retire_tag\[$bit\]\$_SDFFE_PN0P_" QN]
}
for {set acc 0} {$acc < 4} {incr acc} {
  dict set inputs allocate $acc [pin_net "$scorer.g_acc\[$acc\].u_id_gate.u_icg" ENA]
}

# The stage 6 flops' D nets become inputs, and their D pins outputs.
set cut_pins {}
for {set bit 0} {$bit < 24} {incr bit} {
  set flop [find_inst "$scorer.entry_stage6\[$bit\]\$_DFF_P_"]
  dict set inputs lookup $bit [[$flop findITerm D] getNet]
  lappend cut_pins [$flop findITerm D] entry_stage6_d $bit
}
set flop [find_inst "$scorer.hit_stage6\$_DFF_P_"]
dict set inputs hit_stage5 0 [[$flop findITerm D] getNet]
lappend cut_pins [$flop findITerm D] hit_stage6_d 0

# New flops, each beside the 1.0 flop of its group, on that flop's clock and
# scan enable, and next to it in its scan chain
set new_flops {}
lappend new_flops "$scorer.no_return_stage4\$_DFF_P_" "$scorer.miss_stage4\$_DFF_P_" \
  no_return_stage4_d 0 no_return_stage4_n 0
lappend new_flops "$scorer.no_return_stage5\$_DFF_P_" "$scorer.hit_stage5\$_DFF_P_" \
  no_return_stage5_d 0 no_return_stage5_n 0
lappend new_flops "$scorer.no_return_stage6\$_DFF_P_" "$scorer.hit_stage6\$_DFF_P_" \
  no_return_stage6_d 0 no_return_stage6_n 0
for {set acc 0} {$acc < 4} {incr acc} {
  for {set bit 0} {$bit < 7} {incr bit} {
    lappend new_flops "$scorer.g_acc\[$acc\].no_returns\[$bit\]\$_SDFF_PP0_" \
      "$scorer.g_acc\[$acc\].hits\[$bit\]\$_SDFF_PP0_" \
      no_returns_d [expr {7 * $acc + $bit}] no_returns_n [expr {7 * $acc + $bit}]
  }
}

set touched [dict create]
proc touch { net } {
  dict set ::touched [$net getName] $net
}

set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set outputs [dict create]
foreach {name buddy_name d_port d_bit qn_port qn_bit} $new_flops {
  set buddy [find_inst $buddy_name]
  set flop [odb::dbInst_create $block $flop_master [db_name $name]]
  set location [$buddy getLocation]
  $flop setLocation [lindex $location 0] [lindex $location 1]
  $flop setPlacementStatus PLACED

  foreach pin {CLK SE} {
    set net [[$buddy findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
  }

  # Scan: the new flop goes into the chain just ahead of its neighbour.
  set buddy_si [$buddy findITerm SI]
  set chain_net [$buddy_si getNet]
  set qn [odb::dbNet_create $block "eco_nr_[regsub -all {[^A-Za-z0-9]+} $name _]_qn"]
  [$flop findITerm QN] connect $qn
  [$flop findITerm SI] connect $chain_net
  $buddy_si disconnect
  $buddy_si connect $qn
  touch $chain_net
  touch $qn

  dict set inputs $qn_port $qn_bit $qn
  dict set outputs $d_port $d_bit [$flop findITerm D]
}
foreach {iterm port bit} $cut_pins {
  touch [$iterm getNet]
  $iterm disconnect
  dict set outputs $port $bit $iterm
}

# Score bits 61 to 55: output buffers like the other score bits', in place of
# the tie cells. A tie cell stays where it is, on a net of its own with no
# load, so that it is still part of the netlist.
set port_buffer [[[[$block findNet {score_data[54]}] getFirstOutput] getInst] getMaster]
for {set bit 0} {$bit < 7} {incr bit} {
  set port_net [$block findNet "score_data\[[expr {55 + $bit}]\]"]
  set tie [[$port_net getFirstOutput] getInst]
  [$tie findITerm L] disconnect
  [$tie findITerm L] connect [odb::dbNet_create $block "eco_nr_tie_[expr {55 + $bit}]"]
  set buffer [odb::dbInst_create $block $port_buffer "eco_nr_output_[expr {55 + $bit}]"]
  set location [$tie getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $port_net
  touch $port_net
  dict set outputs score_no_returns $bit [$buffer findITerm A]
}

# Added logic from its netlist
set in [open $::env(ECO_LOGIC)]
set netlist [json::json2dict [read $in]]
close $in
set module [dict get $netlist modules eco_no_return_logic]
set bit_nets [dict create]
dict for {port_name port} [dict get $module ports] {
  set bits [dict get $port bits]
  for {set index 0} {$index < [llength $bits]} {incr index} {
    set bit [lindex $bits $index]
    if { [dict get $port direction] eq "input" } {
      if { ![dict exists $inputs $port_name $index] } {
        fail "input $port_name\[$index\] has no net"
      }
      set net [dict get $inputs $port_name $index]
      dict set bit_nets $bit $net
      touch $net
    } else {
      if { ![dict exists $outputs $port_name $index] } {
        fail "output $port_name\[$index\] has no pin"
      }
      if { [dict exists $bit_nets $bit] } {
        fail "output $port_name\[$index\] is fed straight from an input"
      }
      set net [odb::dbNet_create $block "eco_nr_${port_name}_$index"]
      [dict get $outputs $port_name $index] connect $net
      dict set bit_nets $bit $net
      touch $net
    }
  }
}

# An input that feeds more than a few added gates gets a buffer of its own,
# so that the 1.0 driver, often a scan flop's QN, keeps its load.
set loads [dict create]
dict for {cell_name cell} [dict get $module cells] {
  dict for {pin bits} [dict get $cell connections] {
    dict incr loads [lindex $bits 0]
  }
}
set buffers 0
dict for {port_name port} [dict get $module ports] {
  if { [dict get $port direction] ne "input" } {
    continue
  }
  foreach bit [lsort -unique [dict get $port bits]] {
    if { ![dict exists $loads $bit] || [dict get $loads $bit] <= 3 } {
      continue
    }
    set master [$db findMaster [expr { [dict get $loads $bit] > 12 ? "BUFx6f_ASAP7_75t_L" \
      : "BUFx4f_ASAP7_75t_L" }]]
    set buffer [odb::dbInst_create $block $master "eco_nr_cell_buffer_$buffers"]
    set net [odb::dbNet_create $block "eco_nr_fanout_$buffers"]
    [$buffer findITerm A] connect [dict get $bit_nets $bit]
    [$buffer findITerm Y] connect $net
    dict set bit_nets $bit $net
    touch $net
    incr buffers
  }
}
note "input buffers: $buffers"

set added 0
dict for {cell_name cell} [dict get $module cells] {
  set master [$db findMaster [dict get $cell type]]
  if { $master eq "NULL" } {
    fail "no master [dict get $cell type]"
  }
  set inst [odb::dbInst_create $block $master "eco_nr_cell_$added"]
  incr added
  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if { $bit in {0 1 x z} } {
      fail "$cell_name/$pin is tied to $bit"
    }
    if { ![dict exists $bit_nets $bit] } {
      dict set bit_nets $bit [odb::dbNet_create $block "eco_nr_net_$bit"]
    }
    set net [dict get $bit_nets $bit]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}
note "added $added logic cells, [expr {[llength $new_flops] / 6}] flops and 7 output buffers"

# Start each logic cell at the middle of its placed neighbours, in rounds,
# since a cell may see only other new cells at first.
for {set round 0} {$round < 8} {incr round} {
  set open 0
  foreach inst [$block getInsts] {
    if { ![string match eco_nr_cell_* [$inst getName]] || [$inst getPlacementStatus] ne "NONE" } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE" } {
          set location [$other_inst getLocation]
          lappend xs [lindex $location 0]
          lappend ys [lindex $location 1]
        }
      }
    }
    if { [llength $xs] == 0 } {
      incr open
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
  if { $open == 0 } {
    break
  }
}
if { $open > 0 } {
  fail "$open logic cells have no placed neighbour"
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Legalize the new cells only: every 1.0 cell is locked around the placer.
set locked {}
foreach inst [$block getInsts] {
  if { ![string match eco_nr_* [$inst getName]] && ![string match *no_return* [$inst getName]] \
      && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Hold at FF on every input that the edit changed, from placement estimates.
# The clock gates' enable condition is dropped from the sequential views, as
# the timing ECO does, so that registers behind a gate are timed.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $::env(ECO_OUT)/liberty
foreach vt {LVT SLVT RVT} {
  foreach name [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
      OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
  set seq asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  set in [open $lib_dir/$seq]
  set text [read $in]
  close $in
  if { [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text] == 0 } {
    fail "no clock-gate condition found in $seq"
  }
  set out [open $::env(ECO_OUT)/liberty/$seq w]
  puts -nonewline $out $text
  close $out
  read_liberty $::env(ECO_OUT)/liberty/$seq
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}
source $root/flow/final_pre.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
estimate_parasitics -placement

set hold_margin 10
set hold_pins {}
foreach inst [$block getInsts] {
  if { [string match *no_return* [$inst getName]] } {
    lappend hold_pins $inst D $inst SI
  }
}
foreach {name buddy_name d_port d_bit qn_port qn_bit} $new_flops {
  lappend hold_pins [find_inst $buddy_name] SI
}
foreach {iterm port bit} $cut_pins {
  lappend hold_pins [$iterm getInst] [[$iterm getMTerm] getName]
}
set hold_buffers 0
foreach {inst pin_name} $hold_pins {
  set name "[$inst getName]/$pin_name"
  set pin [get_pins $name]
  for {set round 0} {$round < 4} {incr round} {
    set slack [get_property $pin slack_min]
    if { $slack eq "INF" || $slack >= $hold_margin } {
      break
    }
    note "hold: $name at [format %.1f $slack] ps, buffer eco_nr_hold_$hold_buffers"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_nr_hold_$hold_buffers -net_name eco_nr_hold_net_$hold_buffers
    touch [[$inst findITerm $pin_name] getNet]
    incr hold_buffers
    estimate_parasitics -placement
  }
  if { $slack ne "INF" && $slack < $hold_margin } {
    note "hold: $name left at [format %.1f $slack] ps"
  }
}
note "hold buffers: $hold_buffers"
if { $hold_buffers > 0 } {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A 1.0 wire on M1, or on M2 over a new cell with M2 shapes (a scan flop's
# pins), runs into the cell's own metal, which the router, seeing both as
# fixed, does not check. Such nets are routed again.
set grid 2000
set cells [dict create]
set m2_masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match eco_nr_* $name] && ![string match *no_return* $name] } {
    continue
  }
  set master [$inst getMaster]
  if { ![dict exists $m2_masters [$master getName]] } {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set has_m2 0
    foreach box $boxes {
      if { [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2" } {
        set has_m2 1
      }
    }
    dict set m2_masters [$master getName] $has_m2
  }
  set layers [expr { [dict get $m2_masters [$master getName]] ? {M1 M2} : {M1} }]
  set box [$inst getBBox]
  for {set gx [expr {[$box xMin] / $grid}]} {$gx <= [$box xMax] / $grid} {incr gx} {
    for {set gy [expr {[$box yMin] / $grid}]} {$gy <= [$box yMax] / $grid} {incr gy} {
      foreach layer $layers {
        dict lappend cells "$layer,$gx,$gy" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc over_new_cell { layer x1 y1 x2 y2 } {
  for {set gx [expr {$x1 / $::grid}]} {$gx <= $x2 / $::grid} {incr gx} {
    for {set gy [expr {$y1 / $::grid}]} {$gy <= $y2 / $::grid} {incr gy} {
      if { ![dict exists $::cells "$layer,$gx,$gy"] } {
        continue
      }
      foreach box [dict get $::cells "$layer,$gx,$gy"] {
        lassign $box bx1 by1 bx2 by2
        if { $x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2 } {
          return 1
        }
      }
    }
  }
  return 0
}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set covering 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]] } {
    continue
  }
  set over 0
  $paths begin $wire
  while { !$over && [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set low [[$via getBottomLayer] getName]
      } else {
        set low [[$shape getTechLayer] getName]
      }
      if { $low in {M1 M2} && [over_new_cell $low [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
        set over 1
        break
      }
    }
  }
  if { !$over && [dict exists $::eco_route_patches [$net getName]] } {
    foreach patch [dict get $::eco_route_patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      if { $layer in {M1 M2} && [over_new_cell $layer $x1 $y1 $x2 $y2] } {
        set over 1
        break
      }
    }
  }
  if { $over } {
    touch $net
    incr covering
  }
}
note "1.0 nets over new cells: $covering"

# Held nets that blocked an earlier pass are routed as well.
if { [info exists ::env(ECO_ROUTE_RELEASE)] && [file exists $::env(ECO_ROUTE_RELEASE)] } {
  set in [open $::env(ECO_ROUTE_RELEASE)]
  foreach name [split [string trim [read $in]] "\n"] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      fail "no net $name to release"
    }
    touch $net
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

write_db $::env(ECO_OUT)/6_1_fill.odb
note "cells: [llength [$block getInsts]] (1.0: $start_insts)"
close $log

# Exit 2 asks for another pass with the blocking nets released.
if { $markers != 0 } {
  exit [expr { [llength $blocking] > 0 ? 2 : 1 }]
}
