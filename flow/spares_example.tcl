# Worked example for the spares: the planned 1.3 change (a SCORE_CFG bit that
# restores 1.0 scoring) built in memory from spare cells on a spares
# database, with hold at FF from placement parasitics as the no-return ECO
# estimated it. Nothing is written back.

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {SPARES_DB PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "spares_example: $name is not set"
    exit 1
  }
}
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc fail { text } {
  puts "spares_example: error: $text"
  exit 1
}
proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    fail "no instance $name"
  }
  return $inst
}
proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}
proc driver { net } {
  set iterm [$net getFirstOutput]
  if { $iterm eq "NULL" } {
    fail "[$net getName] has no driving cell"
  }
  return [$iterm getInst]
}
proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
proc um { value } {
  format %.1f [expr { $value / double($::unit) }]
}

# Existing nets that the change reads
set bin_shift3 [find_inst {u_regs.bin_shift\[3\]$_SDFFE_PN0P_}]
set write_gate [driver [pin_net $bin_shift3 D]]
if { ![string match OA211* [[$write_gate getMaster] getName]] } {
  fail "bin_shift\[3\] is written through [[$write_gate getMaster] getName], not OA211"
}
set not_selected [pin_net $write_gate A2]
set reset_n [pin_net $write_gate C]
set wdata [[$block findBTerm {axi_wdata[4]}] getNet]
for {set depth 0} {$depth < 6} {incr depth} {
  set loads [lsearch -all -inline -not -exact [lmap iterm [$wdata getITerms] {
    expr { [$iterm isInputSignal] ? [$iterm getInst] : "" } }] ""]
  if { [llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]] } {
    break
  }
  set wdata [pin_net [lindex $loads 0] Y]
}
set cfg_bin_shift2 [$block findNet {cfg_bin_shift\[2\]}]
set read_decode {}
foreach iterm [$cfg_bin_shift2 getITerms] {
  set inst [$iterm getInst]
  if { [string match AO32* [[$inst getMaster] getName]] } {
    set read_decode [list [pin_net $inst A2] [pin_net $inst A3]]
  }
}
if { $read_decode eq "" } {
  fail "no SCORE_CFG read decode found behind cfg_bin_shift\[2\]"
}
set rdata4 [find_inst {u_regs.axi_rdata\[4\]$_SDFFCE_PN0P_}]
set read_gate [driver [pin_net $rdata4 D]]
set read_value [pin_net $read_gate A1]
set stage4 [find_inst {u_range_scorer.no_return_stage4$_DFF_P_}]
set bin_shift_copy [find_inst {bin_shift\[3\]$_DFF_P_}]
puts "spares_example: reads [$not_selected getName] (not selected), [$reset_n getName] (reset),\
  [$wdata getName] (axi_wdata\[4\]), [join [lmap net $read_decode { $net getName }]] (read decode),\
  [$read_value getName] (read value bit 4)"

# Spares, nearest unused first. Their dont_touch is lifted in memory only.
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    $net setDoNotTouch 0
  }
}
set used [dict create]
proc take { kind x y } {
  set best ""
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![regexp "^spare_g\\d+_$kind\\d+$" $name] || [dict exists $::used $name] } {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $inst $distance]
    }
  }
  if { $best eq "" } {
    fail "no $kind spare left"
  }
  set inst [lindex $best 0]
  dict set ::used [$inst getName] 1
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
    }
  }
  return $inst
}
proc wire { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}
proc tie_low { inst pins } {
  set group [lindex [split [$inst getName] _] 1]
  foreach pin $pins {
    wire $inst $pin [$::block findNet spare_${group}_lo]
  }
}
proc tie_high { inst pins } {
  set group [lindex [split [$inst getName] _] 1]
  foreach pin $pins {
    wire $inst $pin [$::block findNet spare_${group}_hi]
  }
}
set new_nets {}
proc new_net { name } {
  set net [odb::dbNet_create $::block example_$name]
  lappend ::new_nets $net
  return $net
}

# Nearest leaf of a clock whose nets end in a name
proc leaf_near { inst suffix } {
  lassign [centre $inst] x y
  set best ""
  foreach net [$::block getNets] {
    if { ![string match clknet_*$suffix [$net getName]] } {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
        incr sinks
      }
    }
    if { $sinks == 0 } {
      continue
    }
    lassign [centre [driver $net]] dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $best eq "" || $distance < [lindex $best 1] } {
      set best [list $net $distance]
    }
  }
  return [lindex $best 0]
}

# The SCORE_CFG bit, next to bin_shift[3]
# The spare flop holds the bit and its QN gives the bit inverted, as the
# bin_shift flops do. D = (wdata | not selected) & !(QN & not selected) & reset_n
lassign [centre $bin_shift3] x y
set legacy [take flop $x $y]
lassign [centre $legacy] x y
set legacy_n [new_net legacy_n]
wire $legacy QN $legacy_n
set hold_nand [take nand $x $y]
set hold_net [new_net legacy_hold]
wire $hold_nand A $legacy_n
wire $hold_nand B $not_selected
wire $hold_nand Y $hold_net
set reset_and [take ao $x $y]
set kept [new_net legacy_kept]
wire $reset_and A1 $hold_net
wire $reset_and A2 $reset_n
tie_low $reset_and {B1 B2}
wire $reset_and Y $kept
set write_oai [take oai $x $y]
set next_n [new_net legacy_next_n]
wire $write_oai A1 $wdata
wire $write_oai A2 $not_selected
wire $write_oai B $kept
wire $write_oai Y $next_n
set next_inv [take inv $x $y]
set next [new_net legacy_next]
wire $next_inv A $next_n
wire $next_inv Y $next
wire $legacy D $next
wire $legacy CLK [leaf_near $legacy cfg_clk]

# Read-back into axi_rdata[4]
lassign [centre $rdata4] x y
set decode_nand [take nand $x $y]
set decode_n [new_net score_cfg_read_n]
wire $decode_nand A [lindex $read_decode 0]
wire $decode_nand B [lindex $read_decode 1]
wire $decode_nand Y $decode_n
set read_nor [take nor $x $y]
set read_bit [new_net legacy_read]
wire $read_nor A $legacy_n
wire $read_nor B $decode_n
wire $read_nor Y $read_bit
set read_or [take ao $x $y]
set read_value4 [new_net read_value4]
wire $read_or A1 $read_bit
wire $read_or B1 $read_value
tie_high $read_or {A2 B2}
wire $read_or Y $read_value4
wire $read_gate A1 $read_value4

# Configuration copy, on the copy clock when run rises, at the copy clock's
# leaf nearest the scorer
lassign [centre [driver [leaf_near $stage4 copy_clk]]] x y
set copy [take flop $x $y]
lassign [centre $legacy] x y
set copy_inv [take inv $x $y]
set legacy_bit [new_net legacy]
wire $copy_inv A $legacy_n
wire $copy_inv Y $legacy_bit
wire $copy D $legacy_bit
wire $copy CLK [leaf_near $copy copy_clk]
set copy_n [new_net legacy_copy_n]
wire $copy QN $copy_n

# Scorer: stage 4's no-return flag held off while the bit is set
set flag [pin_net $stage4 D]
lassign [centre $stage4] x y
set flag_and [take ao $x $y]
set flag_gated [new_net no_return_gated]
wire $flag_and A1 $flag
wire $flag_and A2 $copy_n
tie_low $flag_and {B1 B2}
wire $flag_and Y $flag_gated
wire $stage4 D $flag_gated

# Repeaters
# A new wire between two cells more than 30 um apart gets spare buffers along
# the straight line, one for each 30 um.
set repeat_length [expr { 30 * $unit }]
foreach net $new_nets {
  set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr { [$iterm isInputSignal] ? $iterm : "" } }] ""]
  if { [llength $loads] != 1 || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set load [lindex $loads 0]
  lassign [centre [[$net getFirstOutput] getInst]] x1 y1
  lassign [centre [$load getInst]] x2 y2
  set count [expr { (abs($x2 - $x1) + abs($y2 - $y1)) / $repeat_length }]
  set from $net
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr { $x1 + ($x2 - $x1) * $i / ($count + 1) }]
    set y [expr { $y1 + ($y2 - $y1) * $i / ($count + 1) }]
    set repeater [take buf $x $y]
    set to [new_net repeat_[llength $new_nets]]
    wire $repeater A $from
    wire $repeater Y $to
    set from $to
  }
  if { $from ne $net } {
    wire [$load getInst] [[$load getMTerm] getName] $from
  }
}

# Placement parasitics at FF, as the no-return ECO read them, with the
# platform's wire RC, which the no-return ECO's estimate left out
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set work [expr { [info exists ::env(SPARES_EXAMPLE_WORK)] ? $::env(SPARES_EXAMPLE_WORK) : "/tmp" }]
file mkdir $work
foreach vt {LVT SLVT RVT} {
  foreach name [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
      OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
  # The clock gates' enable condition is dropped, as the timing ECO does,
  # so that registers behind a gate are timed.
  set seq asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  set in [open $lib_dir/$seq]
  set text [read $in]
  close $in
  if { [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text] == 0 } {
    fail "no clock-gate condition found in $seq"
  }
  set out [open $work/$seq w]
  puts -nonewline $out $text
  close $out
  read_liberty $work/$seq
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $lib_dir/$macro.lib
}
source $root/flow/final_pre.tcl
set ::clock_tree_built 1
read_sdc $root/constraints/rayl_flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Hold on each D that the change feeds, with spare buffers ahead of the D
# pin until it has 10 ps
set hold_margin 10
puts ""
puts "spares_example: hold at FF, placement parasitics"
foreach inst [list $legacy $copy $stage4 $rdata4] {
  set pin [get_pins "[$inst getName]/D"]
  set before [get_property $pin slack_min]
  set buffers {}
  while { $before ne "INF" && [get_property $pin slack_min] < $hold_margin && [llength $buffers] < 4 } {
    set d_net [pin_net $inst D]
    lassign [centre $inst] x y
    set buffer [take buf $x $y]
    set out [new_net hold_[llength $new_nets]]
    wire $buffer A $d_net
    wire $buffer Y $out
    wire $inst D $out
    lappend buffers [$buffer getName]
    estimate_parasitics -placement
  }
  set after [get_property $pin slack_min]
  puts [format "  %-44s %-14s %8s ps  spare buffers %d %s  then %8s ps" [$inst getName] \
    [[$inst getMaster] getName] [expr { $before eq "INF" ? "INF" : [format %.1f $before] }] \
    [llength $buffers] $buffers [expr { $after eq "INF" ? "INF" : [format %.1f $after] }]]
}

# Spares taken, with their distance to the cells they connect
puts ""
puts "spares_example: spares taken"
foreach name [lsort [dict keys $used]] {
  set inst [find_inst $name]
  lassign [centre $inst] x y
  set far 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [string match spare_* [$net getName]] } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set others [list [$net getFirstOutput]]
    } else {
      set others [lsearch -all -inline -not -exact [lmap other [$net getITerms] {
        expr { [$other isInputSignal] ? $other : "" } }] ""]
    }
    foreach other $others {
      if { $other ne "NULL" } {
        lassign [centre [$other getInst]] ox oy
        set far [expr { max($far, abs($ox - $x) + abs($oy - $y)) }]
      }
    }
  }
  puts [format "  %-22s %-22s (%6s, %6s)  farthest cell it connects %5s um" $name \
    [[$inst getMaster] getName] [um $x] [um $y] [um $far]]
}

# New wires, as the half perimeter of their pins
set longest ""
foreach net $new_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $longest eq "" || $length > [lindex $longest 1] } {
    set longest [list [$net getName] $length]
  }
}
puts ""
puts "spares_example: [dict size $used] spares, [llength $new_nets] new nets, longest\
  [lindex $longest 0] at [um [lindex $longest 1]] um"
