# Detailed routing; the ECO stage (flow/eco.tcl) and the fillers (flow/fill.tcl) follow
source [file join [file dirname [info script]] tct_setup.tcl]
read_db $out/grt.odb

# Detailed route
# To convergence, with the router's own limit on rounds. Runs r07 to r10 capped it at two
# rounds to give every sign-off check a figure; a global route without overflow is now
# the bar for reaching this stage. The kit's technology LEF carries no antenna rules, so
# the antenna check below has nothing to judge; were it to find a violation, each repair
# would be routed again, at most three times.
set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log -drc_report_iter_step 5 -verbose 1]
# The router writes its database after each round that leaves violations into
# route_snapshots (drt_iterN.odb), so that a run stopped before it converges still leaves
# its last round for the later stages to be tried on. A snapshot is not the routed result.
file delete -force $out/route_snapshots
file mkdir $out/route_snapshots
detailed_route_debug -snapshot_dir $out/route_snapshots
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
