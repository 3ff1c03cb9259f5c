# Slew, setup and hold repair at SS on the global routes
# The hold stage (flow/hold.tcl) repaired hold at FF and at SS before global routing.
# FF hold on the routed database is left to the ECO stage (flow/eco.tcl). The global
# routes come from the global-routing stage's database (flow/grt_route.tcl).
source [file join [file dirname [info script]] tct_setup.tcl]
read_db $out/grt_route.odb
set clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
if {![grt::have_routes]} {
  error "no global routes in $out/grt_route.odb"
}

# Repair on global-route parasitics
# On the same database the placement estimate read -61.5 ps of setup and the global
# routes -332.7 ps (run r08): long nets detour and climb through the slow lower layers.
# Setup, then hold, are repaired again on the routes, each change routed incrementally.
# Slew is not cut at a wire length here: at 50 um the repair put 4,083 buffers on
# routed nets and took setup from -332.7 to -428.3 ps.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 600 -max_utilization 62 -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# The routes are kept as the repairs left them. Routed afresh, they read -305.0 ps of
# setup against -233.6 ps (runs r10 and r10b). The incremental routes write no
# congestion report, so the report is the first route's.
estimate_parasitics -global_routing
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -max_utilization 62
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose

write_db $out/grt.odb

# Reports
estimate_parasitics -global_routing
set file [open $out/grt_timing.txt w]
puts $file [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $file
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/grt_hold.rpt
