# Detailed routing resumed from the snapshot of a stopped run (flow/route.tcl writes one
# after each round into route_snapshots). The router finds the wires already in the
# snapshot, so its first three rounds route only what is missing, and its repair rounds
# then start again from their first costs. The result is not the one that an unbroken
# run of flow/route.tcl gives; a routed database made this way names its snapshot in
# route_resume.txt, and the run record says so.
source [file join [file dirname [info script]] tct_setup.tcl]
set snapshot $::env(ROUTE_SNAPSHOT)
if {![file exists $snapshot]} {
  error "no snapshot $snapshot"
}
read_db $snapshot

set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log -drc_report_iter_step 5 -verbose 1]
file delete -force $out/route_snapshots_resumed
file mkdir $out/route_snapshots_resumed
detailed_route_debug -snapshot_dir $out/route_snapshots_resumed
set_debug_level DRT snapshot 1
# The router can stop with DRT-1231 (a pin without an access point) on a net whose wires
# the snapshot holds: it did so at the end of the first round of a resume from r20's
# round-5 snapshot, on the scan inputs of two flip-flops. A second detailed_route in the
# same session keeps the first one's markers and routes (it counted 11,518 violations
# after its first round, where the first attempt had 5,405), so the session instead
# takes those nets' wires off, writes the start database again and exits with status 3,
# and make runs a fresh session on it (at most three times). Any other error ends the stage.
set block [ord::get_db_block]
set route_log $out/route_resume_route.log

# ROUTE_RESUME_ROW=N carries on the router's search-and-repair schedule at row N instead
# of starting it again at row 0 (a plain resume repeats rows 0 to 2, which only check and
# fill in missing wires, and then repairs with row 3's low costs): see flow/drt_schedule.tcl.
source [file join [file dirname [info script]] drt_schedule.tcl]
if {[info exists ::env(ROUTE_RESUME_ROW)] && $::env(ROUTE_RESUME_ROW) ne ""} {
  set first_row $::env(ROUTE_RESUME_ROW)
  if {![string is integer -strict $first_row] || $first_row < 3 || $first_row > 64} {
    error "ROUTE_RESUME_ROW must be a row of the schedule, 3 to 64, not '$first_row'"
  }
  set until ""
  if {[info exists ::env(ROUTE_RESUME_UNTIL)]} {
    set until $::env(ROUTE_RESUME_UNTIL)
    if {![string is integer -strict $until]} {
      error "ROUTE_RESUME_UNTIL must be seconds since 1970, not '$until'"
    }
  }
  set route_command [list route_stepped $route_args $first_row 64 $schedule_rows $until]
} else {
  set route_command [concat detailed_route $route_args]
}
if {[catch {tee -file $route_log $route_command} message]} {
  if {![string match *DRT-1231* $message]} {
    error "resumed detailed route: $message"
  }
  set stuck 0
  set handle [open $route_log]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "resumed detailed route: DRT-1231 on pin $pin, which has no net"
    }
    set net [$iterm getNet]
    puts "DRT-1231 on $pin: wires of net [$net getName] taken off"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stuck
    }
  }
  close $handle
  if {!$stuck} {
    error "resumed detailed route: DRT-1231 without a net whose wires could be taken off"
  }
  # read_db keeps the design as it was read; the wires taken off are gone from it
  write_db $snapshot
  puts "DRT-1231: wires of $stuck nets taken off, $snapshot written again for a fresh session"
  exit 3
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $out/route_antennas.rpt
puts "Antenna repair rounds after detailed routing: $antenna_rounds"

write_db $out/routed.odb
set file [open $out/route_resume.txt w]
set rows "the router's schedule from row 0"
if {[info exists first_row]} {
  set rows "a row-0 check pass and the router's schedule from row $first_row, stepped (flow/route_resume.tcl)"
}
puts $file "routed.odb resumed from $::env(ROUTE_SNAPSHOT_FROM) (copied to $snapshot, [file size $snapshot] bytes at the end), $rows"
close $file
