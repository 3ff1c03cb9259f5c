# Detailed routing and filler cells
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
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $out/route_antennas.rpt
puts "Antenna repair rounds after detailed routing: $antenna_rounds"

write_db $out/route_unfilled.odb

# Filler cells
# The kit's fillers carry only the supply rails, so they go in after routing. Each gap
# takes a filler of its neighbours' threshold flavour (DPL-0050 with LVT fillers alone).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

write_db $out/route.odb
write_def $out/route.def
