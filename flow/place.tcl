# Electrical and timing repair on the legalized global placement, at the slow corner
source [file join [file dirname [info script]] tct_setup.tcl]
read_db $out/stitch.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# The fences were taken off in the stitch stage, before its legalization.
if {[llength [$block getRegions]]} {
  error "place: [llength [$block getRegions]] fence regions left in stitch.odb"
}

# Tie cells
# Synthesis leaves one tie cell per value. The test enables of the slice gate copies
# shared two of them, with 2.8 ns of slew at sign-off (run r07), so each load gets its own.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# Electrical repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# Timing repair
# SLVT is allowed from here on. The specification's limit of 25% of cells is checked
# by scripts/vt_share.tcl on the result.
unset_dont_use *_ASAP7_75t_SL
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_utilization 60

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/place.odb

source [file join [file dirname [info script]] place_report.tcl]
