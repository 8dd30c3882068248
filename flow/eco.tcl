# Timing and electrical ECO on the routed block
#
# Every repair here is a swap between Vt flavours of one cell, which share one
# layout, so placement and wiring stay as routed. A routed ECO was tried first
# and dropped: on this database the detailed router's first pass alone ran
# 25 minutes and its second did not reduce 1,000 spacing markers (run record
# "Timing ECO stage").
#
# Hold: cells on the data path of an endpoint under ECO_HOLD_MARGIN at FF go
# one flavour slower (SL to L, L to R) while their SS setup stays above
# ECO_SETUP_GUARD, and then the capture clock's last buffer goes to SL. Slew: a net's driver goes to SL, then its loads to the
# flavour with the smallest input capacitance, under the same guard. Clock:
# cells that serve late macro clock pins or the latest registers go to SL.

set root [file normalize [file join [file dirname [info script]] ..]]

foreach name {ECO_IN ECO_SPEF_DIR ECO_SDC ECO_OUT PLATFORM_DIR} {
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
proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
set hold_margin [env_or ECO_HOLD_MARGIN 0]
set setup_guard [env_or ECO_SETUP_GUARD 50]

# Liberty: the three Vt flavours at SS and FF, and the SRAM views. The R
# flavour is not in the flow's libraries: its LEF joins the database, and the
# GDS step of the ECO variant merges its layouts (Makefile, eco-only). The
# clock gates' enable condition ("when") on the sequential views' clock-gate
# timing is dropped in a run-time copy, as sign-off does, so that the
# registers behind a gate are timed here as they are there.
file mkdir $::env(ECO_OUT)/liberty
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
    }
    set seq asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    set in [open $lib_dir/$seq]
    set text [read $in]
    close $in
    set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$} $text {} text]
    if { $count == 0 } {
      puts "eco: no clock-gate condition found in $seq"
      exit 1
    }
    set out [open $::env(ECO_OUT)/liberty/$seq w]
    puts -nonewline $out $text
    close $out
    read_liberty -corner $corner $::env(ECO_OUT)/liberty/$seq
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
read_db $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]
if { [$db findMaster BUFx2_ASAP7_75t_R] eq "NULL" } {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
source $root/flow/final_pre.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

set log [open $::env(ECO_OUT)/eco_changes.txt w]
proc note { text } {
  puts "eco: $text"
  puts $::log $text
  flush $::log
}

proc ps { value } { format %.1f $value }
proc eco_report { when } {
  note "$when: setup slow [ps [worst_slack -corner slow -max]] ps,\
    hold fast [ps [worst_slack -corner fast -min]] ps,\
    hold slow [ps [worst_slack -corner slow -min]] ps"
  set misses [slew_misses]
  note "$when: [llength $misses] pins over their max slew at the slow corner"
}

# Pins over their max slew, from the violator report (the slow corner is
# where they miss)
proc slew_misses { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set misses {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
      lappend misses [get_pins $name]
    }
  }
  return $misses
}

# The next slower flavour of a master, or "" if there is none in the database
proc slower_master { name } {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if { [string match *$from $name] } {
      set other [string range $name 0 end-[string length $from]]$to
      if { [$::db findMaster $other] ne "NULL" } {
        return $other
      }
      return ""
    }
  }
  return ""
}
proc fastest_master { name } {
  foreach from {_ASAP7_75t_L _ASAP7_75t_R} {
    if { [string match *$from $name] } {
      set other [string range $name 0 end-[string length $from]]_ASAP7_75t_SL
      if { [$::db findMaster $other] ne "NULL" } {
        return $other
      }
    }
  }
  return ""
}
proc rayl_macro_insts { } {
  set macros {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  return $macros
}
proc is_storage { master } {
  regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master
}

eco_report before

# 0. Clock tree against the specification's clock limits at SS: macro clock
#    pins at most ECO_MACRO_LATE ps after core_clk's register mean, and the
#    registers within ECO_SKEW ps. Buffers and gates that serve the late pins
#    go to SL while setup keeps ECO_SETUP_FLOOR ps and no new hold miss
#    appears at FF.
set macro_late [env_or ECO_MACRO_LATE 8]
set skew_target [env_or ECO_SKEW 98]
set setup_floor [env_or ECO_SETUP_FLOOR 20]

proc core_clk_registers { } {
  set found {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match SDF* $master] || [string match DFF* $master] } {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}
proc arrival { pin_name } {
  get_property [get_pins $pin_name] arrival_max_rise
}
proc hold_misses { } {
  llength [find_timing_paths -path_delay min -corner fast -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
}
# Swap one clock cell to SL, or undo it if setup or hold suffers
proc clock_swap { name why } {
  set master [get_property [get_cells $name] ref_name]
  set other [fastest_master $master]
  if { $other eq "" } {
    return 0
  }
  set misses_before [hold_misses]
  replace_cell $name $other
  set setup [worst_slack -corner slow -max]
  set misses [hold_misses]
  if { $setup < $::setup_floor || $misses > $misses_before } {
    replace_cell $name $master
    note "clock: $name $master kept (setup [ps $setup] ps, $misses hold misses at FF as $other)"
    return 0
  }
  note "clock: $name $master -> $other ($why)"
  return 1
}

set registers [core_clk_registers]
proc register_stats { } {
  set times [lmap pin $::registers { arrival $pin }]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}
lassign [register_stats] low mean high
note "clock: before: [llength $registers] core_clk registers, skew [ps [expr { $high - $low }]] ps, mean [ps $mean] ps"

# Late macro pins: the cells on their own branch, nearest first, then up to
# ECO_MACRO_SHARED levels of the tree that they share with other sinks
set macro_shared [env_or ECO_MACRO_SHARED 2]
foreach inst [rayl_macro_insts] {
  foreach pin_name {clk wclk rclk} {
    set name [$inst getName]/$pin_name
    if { [get_pins -quiet $name] eq "" } {
      continue
    }
    set pin [get_pins $name]
    set shared 0
    while { [arrival $name] - [lindex [register_stats] 1] > $macro_late } {
      set net [get_nets -of_objects $pin]
      if { [llength [get_pins -of_objects $net -filter "direction==input"]] > 1 } {
        incr shared
      }
      set driver [get_pins -of_objects $net -filter "direction==output"]
      if { $shared > $macro_shared || [llength $driver] != 1 } {
        break
      }
      set cell [get_full_name [get_cells -of_objects $driver]]
      clock_swap $cell "$name [ps [expr { [arrival $name] - [lindex [register_stats] 1] }]] ps late"
      set master [get_property [get_cells $cell] ref_name]
      set pin [get_pins $cell/[expr { [string match ICG* $master] ? "CLK" : "A" }]]
    }
    note "clock: $name at [ps [expr { [arrival $name] - [lindex [register_stats] 1] }]] ps from the register mean"
  }
}

# Skew: the leaf buffer of the latest register, one at a time
set tried {}
for { set step 0 } { $step < 20 } { incr step } {
  lassign [register_stats] low mean high
  if { $high - $low <= $skew_target } {
    break
  }
  set latest ""
  foreach pin $registers {
    if { [arrival $pin] == $high } {
      set latest $pin
      break
    }
  }
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $latest]] -filter "direction==output"]
  set cell [get_full_name [get_cells -of_objects $driver]]
  if { [lsearch -exact $tried $cell] >= 0 } {
    break
  }
  lappend tried $cell
  if { ![clock_swap $cell "leaf of $latest at [ps $high] ps, skew [ps [expr { $high - $low }]] ps"] } {
    break
  }
}
lassign [register_stats] low mean high
note "clock: after: skew [ps [expr { $high - $low }]] ps, mean [ps $mean] ps"


# 1. Hold by Vt swaps on the data path
set swapped_hold 0
for { set round 1 } { $round <= 4 } { incr round } {
  set ends [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    break
  }
  # Path objects do not outlive a change to the netlist: names first
  set candidates {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if { ![dict exists $candidates $name] } {
        dict set candidates $name [list [get_full_name $pin] $endpoint]
      }
    }
  }
  set changed 0
  dict for {name where} $candidates {
    lassign $where pin_name endpoint
    set master [get_property [get_cells $name] ref_name]
    if { [is_storage $master] } {
      continue
    }
    set other [slower_master $master]
    if { $other eq "" } {
      continue
    }
    replace_cell $name $other
    set setup [get_property [get_pins $pin_name] slack_max]
    if { $setup < $setup_guard } {
      replace_cell $name $master
      note "hold: $name $master kept (setup [ps $setup] ps as $other)"
      continue
    }
    note "hold: $name $master -> $other (for $endpoint)"
    incr swapped_hold
    incr changed
  }
  if { $changed == 0 } {
    break
  }
}

# Where the data path has no slower flavour left, up to ECO_CAPTURE_LEVELS
# cells of the capture clock's branch go to SL, under the clock step's guards
set capture_levels [env_or ECO_CAPTURE_LEVELS 3]
set endpoints [lmap end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
  -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] { get_full_name [get_property $end endpoint] }]
set tried {}
foreach endpoint $endpoints {
  set pin [get_pins [get_full_name [get_cells -of_objects [get_pins $endpoint]]]/CLK]
  for { set level 0 } { $level < $capture_levels } { incr level } {
    if { [get_property [get_pins $endpoint] slack_min] >= $hold_margin } {
      break
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if { [llength $driver] != 1 } {
      break
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    set master [get_property [get_cells $cell] ref_name]
    if { ![string match BUF* $master] && ![string match ICG* $master] } {
      break
    }
    if { [lsearch -exact $tried $cell] < 0 } {
      lappend tried $cell
      clock_swap $cell "capture clock of $endpoint at [ps [get_property [get_pins $endpoint] slack_min]] ps"
    }
    set pin [get_pins $cell/[expr { [string match ICG* $master] ? "CLK" : "A" }]]
  }
}
foreach end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  note "hold: left at [ps [get_property $end slack]] ps:\
    [get_full_name [get_property $end endpoint]]"
}

# 2. Slew: a faster driver, then lighter loads
proc slew_nets { } {
  set nets {}
  foreach pin [slew_misses] {
    set net [get_nets -of_objects $pin]
    if { $net ne "" } {
      dict set nets [get_full_name $net] 1
    }
  }
  return [dict keys $nets]
}

proc lightest_master { name pin_name } {
  set best ""
  set best_cap 1e30
  regsub {_ASAP7_75t_(SL|L|R)$} $name {} base
  foreach vt {R L SL} {
    set other ${base}_ASAP7_75t_$vt
    if { [$::db findMaster $other] eq "NULL" } {
      continue
    }
    set lib_pin [lindex [get_lib_pins */$other/$pin_name] 0]
    set cap [get_property $lib_pin capacitance]
    if { $cap < $best_cap } {
      set best $other
      set best_cap $cap
    }
  }
  return $best
}

proc cell_setup { name } {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

foreach net_name [slew_nets] {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
  if { [llength $driver] != 1 } {
    note "slew: $net_name has [llength $driver] drivers, left alone"
    continue
  }
  set name [get_full_name [get_cells -of_objects $driver]]
  set master [get_property [get_cells $name] ref_name]
  set other [fastest_master $master]
  if { $other ne "" && ![is_storage $master] } {
    replace_cell $name $other
    note "slew: $name $master -> $other (driver of $net_name)"
  }
}
foreach net_name [slew_nets] {
  set loads {}
  foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    lappend loads [list [get_full_name [get_cells -of_objects $load]] [get_property $load lib_pin_name]]
  }
  foreach load $loads {
    lassign $load name pin_name
    set master [get_property [get_cells $name] ref_name]
    set other [lightest_master $master $pin_name]
    if { $other eq "" || $other eq $master } {
      continue
    }
    replace_cell $name $other
    set setup [cell_setup $name]
    if { $setup < $setup_guard } {
      replace_cell $name $master
      note "slew: $name $master kept (setup [ps $setup] ps as $other)"
      continue
    }
    note "slew: $name $master -> $other (load of $net_name)"
  }
}
foreach pin [slew_misses] {
  note "slew: left over its limit: [get_full_name $pin]"
}

eco_report after
close $log

file mkdir $::env(ECO_OUT)
write_db $::env(ECO_OUT)/6_1_fill.odb
foreach name {6_1_fill 6_final} {
  file copy -force [file rootname $::env(ECO_IN)].sdc $::env(ECO_OUT)/$name.sdc
}
puts "eco: written $::env(ECO_OUT)/6_1_fill.odb"
