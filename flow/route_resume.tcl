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
# fill in missing wires, and then repairs with row 3's low costs). The rows below are the
# router's default schedule (its strategy() table, rows 13 to 64) with its default costs,
# route-shape cost 8 and marker cost 32: size, offset, maze iterations, DRC cost, marker
# cost, fixed-shape cost, marker decay, rip-up mode (0 DRC, 1 all, 2 near DRC, 3 missing
# wires only) and follow-guide. The session first runs one row-0 pass in mode 3, which
# checks every region and finds the snapshot's markers, since the DRC-mode rows only work
# where markers are. The stepping stops at zero violations or after row 64. It differs
# from an unbroken run in two ways, written in the run record: the router's clip-size
# growth between rows and its per-region marker history start from zero.
set s 8
set m 32
set schedule_rows {}
foreach {row size offset maze drc marker fixed decay mode} [list \
  13 7 -3  8 [expr 2*$s] $m [expr 3*$s] 0.95 0 \
  14 7 -4  8 [expr 2*$s] $m [expr 3*$s] 0.95 0 \
  15 7 -5  8 [expr 2*$s] $m [expr 4*$s] 0.95 0 \
  16 7 -6  8 [expr 2*$s] $m [expr 4*$s] 0.95 0 \
  17 7 -3  8 $s          $m [expr 4*$s] 0.95 1 \
  18 7  0  8 [expr 4*$s] $m [expr 4*$s] 0.95 0 \
  19 7 -1  8 [expr 4*$s] $m [expr 4*$s] 0.95 0 \
  20 7 -2  8 [expr 4*$s] $m [expr 10*$s] 0.95 0 \
  21 7 -3  8 [expr 4*$s] $m [expr 10*$s] 0.95 0 \
  22 7 -4  8 [expr 4*$s] $m [expr 10*$s] 0.95 0 \
  23 7 -5  8 $s          $m [expr 10*$s] 0.95 2 \
  24 7 -6  8 [expr 4*$s] $m [expr 10*$s] 0.95 0 \
  25 5 -2  8 $s          $m [expr 10*$s] 0.95 1 \
  26 7  0  8 [expr 8*$s] [expr 2*$m] [expr 10*$s] 0.95 0 \
  27 7 -1  8 [expr 8*$s] [expr 2*$m] [expr 10*$s] 0.95 0 \
  28 7 -2  8 [expr 8*$s] [expr 2*$m] [expr 10*$s] 0.95 0 \
  29 7 -3  8 [expr 8*$s] [expr 2*$m] [expr 10*$s] 0.95 0 \
  30 7 -4  8 $s          $m [expr 50*$s] 0.95 2 \
  31 7 -5  8 [expr 8*$s] [expr 2*$m] [expr 50*$s] 0.95 0 \
  32 7 -6  8 [expr 8*$s] [expr 2*$m] [expr 50*$s] 0.95 0 \
  33 3 -1  8 $s          $m [expr 50*$s] 0.95 1 \
  34 7  0  8 [expr 16*$s] [expr 4*$m] [expr 50*$s] 0.95 0 \
  35 7 -1  8 [expr 16*$s] [expr 4*$m] [expr 50*$s] 0.95 0 \
  36 7 -2  8 [expr 16*$s] [expr 4*$m] [expr 50*$s] 0.95 0 \
  37 7 -3  8 $s          $m [expr 50*$s] 0.95 2 \
  38 7 -4  8 [expr 16*$s] [expr 4*$m] [expr 50*$s] 0.95 0 \
  39 7 -5  8 [expr 16*$s] [expr 4*$m] [expr 50*$s] 0.95 0 \
  40 7 -6  8 [expr 16*$s] [expr 4*$m] [expr 100*$s] 0.99 0 \
  41 3 -2  8 $s          $m [expr 100*$s] 0.99 1 \
  42 7  0 16 [expr 16*$s] [expr 4*$m] [expr 100*$s] 0.99 0 \
  43 7 -1 16 [expr 16*$s] [expr 4*$m] [expr 100*$s] 0.99 0 \
  44 7 -2 16 $s          $m [expr 100*$s] 0.99 2 \
  45 7 -3 16 [expr 16*$s] [expr 4*$m] [expr 100*$s] 0.99 0 \
  46 7 -4 16 [expr 16*$s] [expr 4*$m] [expr 100*$s] 0.99 0 \
  47 7 -5 16 [expr 16*$s] [expr 4*$m] [expr 100*$s] 0.99 0 \
  48 7 -6 16 [expr 16*$s] [expr 4*$m] [expr 100*$s] 0.99 0 \
  49 3  0  8 $s          $m [expr 100*$s] 0.99 1 \
  50 7  0 32 [expr 32*$s] [expr 8*$m] [expr 100*$s] 0.999 0 \
  51 7 -1 32 $s          $m [expr 100*$s] 0.999 2 \
  52 7 -2 32 [expr 32*$s] [expr 8*$m] [expr 100*$s] 0.999 0 \
  53 7 -3 32 [expr 32*$s] [expr 8*$m] [expr 100*$s] 0.999 0 \
  54 7 -4 32 [expr 32*$s] [expr 8*$m] [expr 100*$s] 0.999 0 \
  55 7 -5 32 [expr 32*$s] [expr 8*$m] [expr 100*$s] 0.999 0 \
  56 7 -6 32 [expr 32*$s] [expr 8*$m] [expr 100*$s] 0.999 0 \
  57 3 -1  8 $s          $m [expr 100*$s] 0.999 1 \
  58 7  0 64 $s          $m [expr 100*$s] 0.999 2 \
  59 7 -1 64 [expr 64*$s] [expr 16*$m] [expr 100*$s] 0.999 0 \
  60 7 -2 64 [expr 64*$s] [expr 16*$m] [expr 100*$s] 0.999 0 \
  61 7 -3 64 [expr 64*$s] [expr 16*$m] [expr 100*$s] 0.999 0 \
  62 7 -4 64 [expr 64*$s] [expr 16*$m] [expr 100*$s] 0.999 0 \
  63 7 -5 64 [expr 64*$s] [expr 16*$m] [expr 100*$s] 0.999 0 \
  64 7 -6 64 [expr 64*$s] [expr 16*$m] [expr 100*$s] 0.999 0] {
  lappend schedule_rows [list $row $size $offset $maze $drc $marker $fixed $decay $mode 0]
}
# The router writes no snapshot between single steps, so a stepped session keeps its
# rounds only if it ends: ROUTE_RESUME_UNTIL (seconds since 1970) ends it before a row
# that, at the length of the row before, would run past that time.
proc route_stepped {route_args first_row schedule_rows until} {
  detailed_route -single_step_dr {*}$route_args
  set start [clock seconds]
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  set last [expr {[clock seconds] - $start}]
  puts "Stepped routing: check pass (row 0, missing wires only): [drt::detailed_route_num_drvs] violations, $last s"
  foreach row $schedule_rows {
    if {[lindex $row 0] < $first_row} continue
    if {[drt::detailed_route_num_drvs] == 0} break
    if {$until ne "" && [clock seconds] + $last > $until} {
      puts "Stepped routing: stopped before row [lindex $row 0], which would end after [clock format $until -gmt 1]"
      break
    }
    set start [clock seconds]
    drt::step_dr {*}[lrange $row 1 end]
    set last [expr {[clock seconds] - $start}]
    puts "Stepped routing: row [lindex $row 0]: [drt::detailed_route_num_drvs] violations, $last s"
  }
  drt::step_end
  puts "Stepped routing: ended with [drt::detailed_route_num_drvs] violations"
}
if {[info exists ::env(ROUTE_RESUME_ROW)] && $::env(ROUTE_RESUME_ROW) ne ""} {
  set first_row $::env(ROUTE_RESUME_ROW)
  if {![string is integer -strict $first_row] || $first_row < 13 || $first_row > 64} {
    error "ROUTE_RESUME_ROW must be a row of the schedule, 13 to 64, not '$first_row'"
  }
  set until ""
  if {[info exists ::env(ROUTE_RESUME_UNTIL)]} {
    set until $::env(ROUTE_RESUME_UNTIL)
    if {![string is integer -strict $until]} {
      error "ROUTE_RESUME_UNTIL must be seconds since 1970, not '$until'"
    }
  }
  set route_command [list route_stepped $route_args $first_row $schedule_rows $until]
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
