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
detailed_route {*}$route_args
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
puts $file "routed.odb resumed from $snapshot ([file size $snapshot] bytes)"
close $file
