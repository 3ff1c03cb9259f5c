# Detailed routing of the ECO's changed nets, in a session that only reads a database
# The repair sessions (flow/eco.tcl) and the clock-slew stage (flow/eco_clock.tcl) take
# the wires of the nets they change off and write their database; this session reads the
# last of them (ECO_IN), routes those nets around the wires left in place and writes
# ECO_OUT.
# It runs the router's own schedule, as flow/route.tcl does. With wires already in the
# database the router routes only the nets without wires in its first three rounds
# (rip-up mode INCR in place of ALL) and then repairs markers with the schedule's costs
# from row 3 on. Run r20e showed why the early rows are needed: the first pass over
# 2,104 changed nets on r20t left 28,909 violations, the state of r20's first rounds,
# and the schedule's late rows (38 to 40), which an earlier version stepped through,
# took about 20 minutes a row there. The route stops at zero violations or after round
# ECO_ROUTE_END_ITER (37 unless set; on r20t the rows after 33 gained one violation in
# four, and the stage's stamp does not see a value set by hand). The router writes its
# database after each round into eco_route_snapshots, as flow/route.tcl does, so that a
# stopped run leaves its last round.
# The router can stop with DRT-1231 (a pin without an access point) on a net whose wires
# were kept. A second detailed_route in the same session keeps the first one's markers
# (design review F15), so the session then takes those nets' wires off, writes ECO_RETRY
# and exits with status 3, and the make recipe starts a fresh session on it, at most
# three times.
set end_iter 37
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
  set end_iter $::env(ECO_ROUTE_END_ITER)
}
if {![string is integer -strict $end_iter] || $end_iter < 3 || $end_iter > 64} {
  error "ECO_ROUTE_END_ITER must be a round of the schedule, 3 to 64, not '$end_iter'"
}
source [file join [file dirname [info script]] tct_setup.tcl]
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
file delete -force $out/eco_route_snapshots
file mkdir $out/eco_route_snapshots
detailed_route_debug -snapshot_dir $out/eco_route_snapshots
set_debug_level DRT snapshot 1

set route_log $out/eco_route_route.log
set route_args [list -output_drc $out/eco_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $end_iter -verbose 1]
if {[catch {tee -file $route_log [concat detailed_route $route_args]} message]} {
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
puts $file "  the router's schedule to round $end_iter at most: [drt::detailed_route_num_drvs] violations left"
close $file
write_db $::env(ECO_OUT)
