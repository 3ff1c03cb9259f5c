# Global routing and the clock balance on the global routes
# The repairs on the routes follow in a session of their own (flow/grt.tcl): run in the
# same session after the balance's incremental routes, repair_design stopped at once
# with EST-0104 (inconsistent parasitics state, run r17, first trial).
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

write_db $out/grt_route.odb
