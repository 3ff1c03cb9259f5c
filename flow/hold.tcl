# Hold repair on placement parasitics
# With SS and FF loaded in one session, OpenSTA gives clk_cfg, which the configuration
# gate divides from clk_core, the SS latency up to that gate at FF as well. On run r14's
# tree that session read -374.2 ps of hold at FF into axi_rdata[28], where FF alone
# reads -118.1 ps and SS alone -199.4 ps, and run r11 put in about 11,800 hold buffers.
# Repaired at FF alone, hold needed 3,554 instances, but the repair could not see SS
# setup: hold buffers on the state macros' write enables and on n_req_valid took SS
# setup from -12.6 to -118.2 ps (run r15, first trial).
# The Makefile therefore runs this stage three times:
#   scope core, SS and FF together: every path except those launched or captured by
#     clk_cfg, whose hold both corners read right, with SS setup in view;
#   scope cfg, FF alone, then SS alone: only the paths that clk_cfg launches or
#     captures, as sign-off judges them, one corner at a time.
# The false paths below exist only in this stage's session, to choose what it repairs.
set corners $::env(HOLD_CORNERS)
set scope $::env(HOLD_SCOPE)
source [file join [file dirname [info script]] tct_setup.tcl]
read_db $::env(HOLD_IN)
set clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
if {$scope eq "core"} {
  set_false_path -hold -from [get_clocks clk_cfg]
  set_false_path -hold -to [get_clocks clk_cfg]
} elseif {$scope eq "cfg"} {
  set others [get_clocks {clk_core tck}]
  set_false_path -hold -from $others -to $others
} else {
  error "HOLD_SCOPE must be core or cfg, not $scope"
}

# Cells
# The kit's hold buffers (HB1xp67 to HB4xp67) are freed only where SS is in view: at SS
# an HB4xp67 took 175 ps for the 30 or so that FF needed (run r15, first trial).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
if {[lsearch $corners SS] >= 0} {
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
}

proc hold_figures {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc cell_count {} {
  llength [[ord::get_db_block] getInsts]
}

estimate_parasitics -placement
set before [hold_figures]
set cells_before [cell_count]

# The margin covers the change from placement to routed parasitics.
repair_timing -hold -hold_margin 15 -max_utilization 62
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set after [hold_figures]
write_db $::env(HOLD_OUT)

set label "${scope}_[join $corners _]"
set file [open $out/hold_$label.txt w]
puts $file [format "hold repair, scope %s, corners %s, on placement parasitics, margin 15 ps" $scope $corners]
puts $file [format "  before: worst hold %.1f ps, total negative hold %.1f ps, worst setup %.1f ps" {*}$before]
puts $file [format "  after:  worst hold %.1f ps, total negative hold %.1f ps, worst setup %.1f ps" {*}$after]
puts $file [format "  instances added: %d" [expr {[cell_count] - $cells_before}]]
close $file
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/hold_$label.rpt
