# Repair pass of the ECO routing: the nets that the router's checker named on
# the last pass's database (ECO_REPAIR_NETS, one a line), held 1.0 nets and
# rerouted ones alike, lose their wires and are routed again, with every other
# net held (flow/eco_route.tcl). Each pass that starts from the 1.0 database
# again routes all the ECO's nets anew, and their new wires meet other held
# wires; a repair pass moves only the wires in the markers. With held nets as
# special wiring repairs did not converge (62, 43, 44 markers); as
# obstructions, one repair left none (run record "No-return ECO", fourth and
# fifth attempts).
#
# Reads ECO_REPAIR_IN and writes ECO_REPAIR_OUT, and in ECO_REPAIR_DIR the
# router's report, the nets that this pass rerouted (eco_route_nets.txt) and
# the nets in the router's own markers (eco_route_router_nets.txt).
# Exit 0: the router ended with no marker; 2: it ended with markers (the
# checker then reads the database); 1: an error.

foreach name {ECO_REPAIR_IN ECO_REPAIR_OUT ECO_REPAIR_DIR ECO_REPAIR_NETS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "eco_route_repair: $name is not set"
    exit 1
  }
}
read_db $::env(ECO_REPAIR_IN)
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_route.tcl]
if { [info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne "" } {
  set ::eco_route_end_iteration $::env(ECO_ROUTE_ITERATIONS)
}

set in [open $::env(ECO_REPAIR_NETS)]
set names [lsearch -all -inline -not -exact [split [read $in] "\n"] ""]
close $in
if { [llength $names] == 0 } {
  puts "eco_route_repair: no nets to route"
  exit 1
}
foreach name $names {
  if { [$block findNet $name] eq "NULL" } {
    puts "eco_route_repair: no net $name"
    exit 1
  }
}

eco_route_begin $::env(ECO_REPAIR_DIR)
lassign [eco_route_finish $names $::env(ECO_REPAIR_DIR)] markers rerouted blocking

# Every signal net in the router's own markers, for a next repair
set router_nets {}
set in [open $::env(ECO_REPAIR_DIR)/eco_route_drc.rpt]
foreach line [split [read $in] "\n"] {
  if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
    foreach source [regexp -all -inline {\S+} $sources] {
      if { [regexp {^net:(.*)$} $source -> name] } {
        set net [$block findNet $name]
        if { $net ne "NULL" && ![$net isSpecial] } {
          lappend router_nets $name
        }
      }
    }
  }
}
close $in
set out [open $::env(ECO_REPAIR_DIR)/eco_route_router_nets.txt w]
puts -nonewline $out [join [lsort -unique $router_nets] "\n"]
close $out
puts "eco_route_repair: [llength $names] nets routed again, router markers $markers,\
  nets rerouted [llength $rerouted]"
write_db $::env(ECO_REPAIR_OUT)
exit [expr { $markers == 0 ? 0 : 2 }]
