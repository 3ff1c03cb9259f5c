# Global routing, with slew, setup and hold repair at SS
# The hold stage before it (flow/hold.tcl) repaired hold at FF and at SS, one corner a
# session. FF hold on the routed database is left to the repair after detailed routing.
source [file join [file dirname [info script]] tct_setup.tcl]
read_db $out/hold.odb
set clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Layers
# Signals and clocks stay on M2 to M7: M8 and M9 carry only the supplies.
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity
# M2 and M3 keep a quarter of their tracks for pin access. Above them a tenth is kept.
# With a sixth, the first route of run r15 left 42 overflows (M6 18, M4 10, M2 9), in
# short horizontal runs at the south edge of the west dependents macro's halo (y 53 um,
# x 120 to 128 um), at x 131 um, y 32 to 36 um and at x 182 um, each over by one to
# three tracks; with a tenth the same database routed with none (trial on r15's hold
# stage database).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# West pins
# The floorplan draws them 24 nm long on M4, too short for the router's vias, so they are
# drawn again 240 nm long, on the same tracks.
set west_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M4" && [$box xMin] == 0} {
        lappend west_pins [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      }
    }
  }
}
foreach pin $west_pins {
  lassign $pin name y
  place_pin -pin_name $name -layer M4 -location [list 0.12 $y] -pin_size {0.24 0.024} -force_to_die_boundary
}

# Clock routing rules
# The router dropped the tree's double-spacing rules one net at a time under congestion,
# starting its overflow rounds again after each, so they are taken off all nets first.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

set_wire_rc -clock -layer M5

# Global route
# On the global placement of the 5:1 outline, 12 rounds of overflow repair left 338
# overflows in 5 minutes and 30 rounds left 204 in 16, most of them on M6 over the west
# dependents macro. Pin access is left to the detailed router, since it took 10 minutes
# here.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $out/grt_congestion.rpt -verbose

# Clock balance on the global routes
# The tree stage balanced the slices on placement parasitics to within 24 ps. On the
# global routes of run r16 their means spread from 409.5 to 511.7 ps at SS, the slices
# west of the middle late and those east of it early, and the worst setup path after
# repair (-99.5 ps) lost 132 ps to that skew. The slice and configuration-gate balance
# of the tree stage (flow/cts_balance.tcl) is therefore run again here, on the routes.
estimate_parasitics -global_routing
set balance_routes 1
set balance_report $out/grt_balance.txt
set balance_prefix route_balance
source [file join [file dirname [info script]] cts_balance.tcl]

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
