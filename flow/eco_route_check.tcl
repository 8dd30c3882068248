# The router's checker on an ECO pass's database, in a session of its own
# (flow/eco_route.tcl says why). Reads ECO_CHECK_DB, and from ECO_OUT the
# pass's rerouted nets (eco_route_nets.txt) and new cells
# (eco_route_new_insts.txt), and the session that last routed each
# (eco_route_sessions.txt). Writes eco_route_check.rpt and the held nets to
# release, eco_route_check_blocking.txt. Exit 0: no marker that names a
# rerouted net or new cell together with another net or cell; 2: such markers,
# each naming a held net that a next pass can release; 3: some of them name
# no held net (a rerouted net against a 1.0 cell or the power grid, which
# only routing again can mend); 1: an error.

foreach name {ECO_CHECK_DB ECO_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "eco_route_check: $name is not set"
    exit 1
  }
}
proc read_names { file } {
  if { ![file exists $file] } {
    puts "eco_route_check: no $file"
    exit 1
  }
  set in [open $file]
  set names [lsearch -all -inline -not -exact [split [read $in] "\n"] ""]
  close $in
  return $names
}
set rerouted [read_names $::env(ECO_OUT)/eco_route_nets.txt]
set new_insts [read_names $::env(ECO_OUT)/eco_route_new_insts.txt]
# The routing session that last routed each rerouted net, "name session" a
# line, later lines first (eco_route_sessions.txt, if the stage writes it)
set sessions [dict create]
if { [file exists $::env(ECO_OUT)/eco_route_sessions.txt] } {
  foreach line [read_names $::env(ECO_OUT)/eco_route_sessions.txt] {
    if { ![regexp {^(\S+) (\S+)$} $line -> name session] } {
      puts "eco_route_check: unparsed line in eco_route_sessions.txt: $line"
      exit 1
    }
    dict set sessions $name $session
  }
}

read_db $::env(ECO_CHECK_DB)
source [file join [file dirname [info script]] eco_route.tcl]
if { [catch { eco_route_check $rerouted $new_insts $::env(ECO_OUT) $sessions } result] } {
  puts "eco_route_check: $result"
  exit 1
}
lassign $result markers blocking fixed
set out [open $::env(ECO_OUT)/eco_route_check_blocking.txt w]
puts -nonewline $out [join $blocking "\n"]
close $out
if { $markers == 0 } {
  exit 0
}
exit [expr { $fixed == 0 ? 2 : 3 }]
