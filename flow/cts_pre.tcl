# Before the tree: clock wires on M5, and the macros' clock pins taken off
# the clock net so that the tree builder doesn't give them a macro tree of
# their own (they are hung on the register tree in cts_post.tcl).

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::rayl_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { $pin ni {clk wclk rclk} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      error "macro clock pin [$inst getName]/$pin is not connected"
    }
    lappend ::rayl_macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
# Three SRAMs with clk, seven register files with wclk and rclk
if { [llength $::rayl_macro_clock_pins] != 17 } {
  error "expected 17 macro clock pins, found [llength $::rayl_macro_clock_pins]"
}
puts "cts_pre: [llength $::rayl_macro_clock_pins] macro clock pins taken off the clock net"
