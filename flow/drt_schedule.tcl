# The detailed router's search-and-repair schedule, rows 3 to 64, and a session that
# steps through it one row at a time (drt::step_dr). Sourced by flow/route_resume.tcl.
# The rows are the router's default schedule (its strategy() table, rows 3 to 64) with
# its default costs, route-shape cost 8 and marker cost 32: size, offset, maze iterations,
# DRC cost, marker cost, fixed-shape cost, marker decay, rip-up mode (0 DRC, 1 all, 2 near
# DRC, 3 missing wires only) and follow-guide. A stepped session first runs one row-0 pass
# in mode 3, which routes the nets without wires and checks every region, finding the
# markers of the wires already there, since the DRC-mode rows only work where markers
# are. It then steps from its first row to its last, and stops early at zero violations.
# It differs from an unbroken run in two ways, written in the run record: the router's
# clip-size growth between rows and its per-region marker history start from zero.
set s 8
set m 32
set schedule_rows {}
foreach {row size offset maze drc marker fixed decay mode} [list \
   3 7  0  8 $s          $m [expr 2*$s] 0.95 0 \
   4 7 -1  8 $s          $m [expr 2*$s] 0.95 0 \
   5 7 -2  8 $s          $m [expr 2*$s] 0.95 0 \
   6 7 -3  8 $s          $m [expr 2*$s] 0.95 0 \
   7 7 -4  8 $s          $m [expr 2*$s] 0.95 0 \
   8 7 -5  8 $s          $m [expr 2*$s] 0.95 0 \
   9 7 -6  8 $s          $m [expr 2*$s] 0.95 0 \
  10 7  0  8 [expr 2*$s] $m [expr 3*$s] 0.95 0 \
  11 7 -1  8 [expr 2*$s] $m [expr 3*$s] 0.95 0 \
  12 7 -2  8 [expr 2*$s] $m [expr 3*$s] 0.95 0 \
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
# rounds only if it ends: a time 'until' (seconds since 1970; empty for none) ends it
# before a row that, at the length of the row before, would run past that time.
proc route_stepped {route_args first_row last_row schedule_rows until} {
  detailed_route -single_step_dr {*}$route_args
  set start [clock seconds]
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  set last [expr {[clock seconds] - $start}]
  puts "Stepped routing: check pass (row 0, missing wires only): [drt::detailed_route_num_drvs] violations, $last s"
  foreach row $schedule_rows {
    if {[lindex $row 0] < $first_row || [lindex $row 0] > $last_row} continue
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
