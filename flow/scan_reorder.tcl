# Scan chains reordered on the built tree. Each chain keeps its registers,
# but registers on one leaf clock net now sit together in the chain, in
# falling order of clock arrival, and the leaf groups follow the serpentine
# order of the first stitch. Neighbours with a later capture clock than
# launch clock took over 8,000 hold buffers on the shift paths in the first
# tree run (run record "Clock trees"). Sourced from cts_post.tcl with the
# clocks propagated and parasitics estimated.

set block [ord::get_db_block]

# Register whose D pin the given net reaches through buffers
proc rayl_reorder_next_register { net } {
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set next ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "D" } {
        return $inst
      }
      set output [$inst findITerm Y]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        set next [$output getNet]
      }
    }
    if { $next == "" } {
      return ""
    }
    set net $next
  }
  return ""
}

# Synchronizer first stages, each kept right before its second stage
set follows {}
foreach reset {core_rst_n cfg_rst_n} {
  set first_stage [rayl_reorder_next_register [[$block findBTerm $reset] getNet]]
  set second_stage [rayl_reorder_next_register [[$first_stage findITerm QN] getNet]]
  if { $first_stage == "" || $second_stage == "" } {
    error "scan_reorder: synchronizer of $reset not found"
  }
  dict set follows [$second_stage getName] $first_stage
}
set first_stages {}
dict for {second first} $follows {
  lappend first_stages [$first getName]
}

# Reorders one chain from its scan_in buffer. The walk follows direct QN to
# SI links; the register where it stops (the chain's last, or one whose QN
# reaches the next SI through a repair buffer) keeps its place and its
# outgoing link, and only the registers before it move.
proc rayl_reorder_chain { index follows first_stages } {
  set block [ord::get_db_block]
  set in_buffer [$block findInst scan_in_buffer_$index]
  if { $in_buffer == "NULL" } {
    error "scan_reorder: scan_in_buffer_$index not found"
  }

  set chain {}
  set net [[$in_buffer findITerm Y] getNet]
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        set next [$iterm getInst]
        break
      }
    }
    if { $next == "" } {
      break
    }
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  if { [llength $chain] < 3 } {
    return [list [llength $chain] 0 0]
  }
  set last [lindex $chain end]
  set movable [lrange $chain 0 end-1]

  # Leaf groups in the order of their mean position along the chain
  set position 0
  set groups {}
  foreach flop $movable {
    incr position
    if { [$flop getName] in $first_stages } {
      continue
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
    dict lappend groups $leaf [list $flop $arrival $position]
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0.0
    foreach member $members {
      set sum [expr { $sum + [lindex $member 2] }]
    }
    lappend keyed [list [expr { $sum / [llength $members] }] $members]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 $keyed] {
    foreach member [lsort -real -decreasing -index 1 [lindex $entry 1]] {
      set flop [lindex $member 0]
      if { [dict exists $follows [$flop getName]] } {
        lappend ordered [dict get $follows [$flop getName]]
      }
      lappend ordered $flop
    }
  }
  if { [dict exists $follows [$last getName]] } {
    lappend ordered [dict get $follows [$last getName]]
  }
  if { [llength $ordered] != [llength $movable] } {
    error "scan_reorder: chain $index has [llength $movable] movable registers, reordered [llength $ordered]"
  }

  # Restitch up to the fixed register
  lappend ordered $last
  set previous [[$in_buffer findITerm Y] getNet]
  set moves 0
  foreach flop $ordered old $chain {
    if { $flop != $old } {
      incr moves
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  return [list [llength $chain] [dict size $groups] $moves]
}

# A chain that can't be reordered keeps its stitch order.
set total_moves 0
for { set index 0 } { $index < 8 } { incr index } {
  if { [catch { rayl_reorder_chain $index $follows $first_stages } result] } {
    puts "scan_reorder: chain $index kept in stitch order: $result"
    continue
  }
  lassign $result length groups moves
  puts "scan_reorder: chain $index, $length registers walked in $groups leaf groups, $moves moved"
  incr total_moves $moves
}
puts "scan_reorder: $total_moves registers moved"
