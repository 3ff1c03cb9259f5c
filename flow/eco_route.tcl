# Detailed routing of the ECO's changed nets, in a session that only reads a database
# The repair sessions (flow/eco.tcl) and the clock-slew stage (flow/eco_clock.tcl) take
# the wires of the nets they change off and write their database; this session reads the
# last of them (ECO_IN) and routes those nets around the wires left in place, in steps
# (flow/drt_schedule.tcl): one pass that routes the nets without wires and finds every
# marker, then rows 38 to 40 of the router's schedule at their costs, stopping early at
# zero violations. It writes ECO_OUT.
# The route is bounded. A plain detailed_route runs the router's whole schedule of 65
# rows again on the full block, whose remaining markers keep every row busy: on a
# database with about a hundred router violations that is several hours. Rows 38 to 40
# follow the last row that r20t's stepped routing ran (runs/r20t_stepped_routing_trial.rst),
# hold the schedule's high marker costs and work only where markers are; on r20t such
# rows took about 1.5 minutes each on 12 threads, against 7 to 20 for the rows that rip
# up the whole block (41 and 44 come next), and the pass before them about 17. ECO_ROUTE_ROWS
# ("first last") sets other rows for a run by hand; the stage's stamp does not see it.
# The rows are fixed, not timed, so that a run repeats at a fixed thread count.
# The router can stop with DRT-1231 (a pin without an access point) on a net whose wires
# were kept. A second detailed_route in the same session keeps the first one's markers
# (design review F15), so the session then takes those nets' wires off, writes ECO_RETRY
# and exits with status 3, and the make recipe starts a fresh session on it, at most
# three times.
set rows {38 40}
if {[info exists ::env(ECO_ROUTE_ROWS)] && $::env(ECO_ROUTE_ROWS) ne ""} {
  set rows $::env(ECO_ROUTE_ROWS)
}
if {[llength $rows] != 2 || ![string is integer -strict [lindex $rows 0]] || ![string is integer -strict [lindex $rows 1]]
    || [lindex $rows 0] < 13 || [lindex $rows 1] > 64 || [lindex $rows 0] > [lindex $rows 1]} {
  error "ECO_ROUTE_ROWS must be a first and a last row of the schedule, 13 to 64, not '$rows'"
}
source [file join [file dirname [info script]] tct_setup.tcl]
source [file join [file dirname [info script]] drt_schedule.tcl]
read_db $::env(ECO_IN)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
set file [open $out/eco_route.txt a]
puts $file "ECO route of $::env(ECO_IN): $unrouted nets without wires"
flush $file

set route_log $out/eco_route_route.log
set route_args [list -output_drc $out/eco_route_drc.rpt -verbose 1]
if {[catch {tee -file $route_log [list route_stepped $route_args [lindex $rows 0] [lindex $rows 1] $schedule_rows ""]} message]} {
  if {![string match *DRT-1231* $message]} {
    error "ECO detailed route: $message"
  }
  set stuck 0
  set handle [open $route_log]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO detailed route: DRT-1231 on pin $pin, which has no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stuck
    }
  }
  close $handle
  if {!$stuck} {
    error "ECO detailed route: DRT-1231 without a net whose wires could be taken off"
  }
  puts $file "  DRT-1231: wires of $stuck more nets taken off, $::env(ECO_RETRY) written for a fresh session"
  close $file
  write_db $::env(ECO_RETRY)
  exit 3
}
puts $file "  a pass over the missing wires and rows [join $rows { to }] of the schedule: [drt::detailed_route_num_drvs] violations left"
close $file
write_db $::env(ECO_OUT)
