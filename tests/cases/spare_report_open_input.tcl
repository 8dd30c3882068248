# Writes a copy of a spares database (env INPUT) to OUTPUT/6_final.odb with
# one input pin of the first spare gate left without a net

read_db $::env(INPUT)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_g[0-9]{2}_[a-z]+[0-9]*$} [$inst getName]] && ![string match *_tie* [$inst getName]] } {
    lappend names [$inst getName]
  }
}

# odb refuses to cut a pin of a dont_touch instance or net, so dont_touch is
# cleared on both for the change and set again.
foreach name [lsort $names] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT" &&
         [$iterm getNet] ne "NULL" } {
      set net [$iterm getNet]
      set touch [list [$inst isDoNotTouch] [$net isDoNotTouch]]
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch [lindex $touch 0]
      $net setDoNotTouch [lindex $touch 1]
      puts "disconnected $name/[[$iterm getMTerm] getName]"
      file mkdir $::env(OUTPUT)
      write_db $::env(OUTPUT)/6_final.odb
      exit 0
    }
  }
}
puts "spare_report_open_input: no connected input pin on [llength $names] spares"
exit 1
