# Global placement in unit fences, then legalization
source [file join [file dirname [info script]] tct_setup.tcl]
read_db $out/pdn.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is far above M5's, where the tree will run.
set_wire_rc -clock -layer M5

# Cell choice
# SLVT is kept for timing repair. The rest are the platform's exclusions and DFFHQx4,
# which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# Routing layers
# M8 and M9 carry only the supplies.
set_routing_layers -signal M2-M7 -clock M4-M7

# Units in their fences
source [file join [file dirname [info script]] fences.tcl]

# Test enable
# The timing-driven rounds repair the design as they go. Their rebuffering pass, which
# visits every driver whatever its slack, stopped with RSZ-2008 (wire step options empty)
# on the test-enable net, which reaches every clock gate along the strip. That net is
# left untouched in this session, and is buffered by the repair after legalization.
# Unbuffered, it reads -55 ns and would draw the placer's net weights, so its paths are
# also left out of timing here.
set_dont_touch [get_nets test_en]
set_false_path -through [get_nets test_en]

# Global placement
# Routability-driven because the event lanes converge on the merge network with little
# height to route in. Timing-driven as well, with three reweighting rounds: without it,
# placement repair ended at -184 ps, and with it at +1.3 ps (run r07). The three rounds
# take about 40 minutes here, so CI places without them (FLOW_PLACE_QUICK).
# The target density stays at 0.62. At 0.50 the cells spread over the whole strip, but the
# wires grew by a tenth and global routing overflowed more (runs r05 and r06).
if {[info exists ::env(FLOW_PLACE_QUICK)] && $::env(FLOW_PLACE_QUICK) eq "1"} {
  global_placement -routability_driven -density 0.62 -pad_left 1 -pad_right 1
} else {
  global_placement -routability_driven -timing_driven -timing_driven_net_reweight_overflow {70 40 20} \
    -density 0.62 -pad_left 1 -pad_right 1
}

unset_dont_touch [get_nets test_en]

# Legalization
detailed_placement
check_placement -verbose
write_db $out/global.odb

# Timing before repair
estimate_parasitics -placement
set file [open $out/global_timing.txt w]
puts $file [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $file
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/global_setup.rpt
