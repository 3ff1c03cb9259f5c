# Timing repair on the routed database (ECO), one clock scope and corner set a session
# The routed wires are extracted, and setup and then hold are repaired with the same scopes
# as the hold stage (flow/hold.tcl: clk_cfg's paths apart, since with SS and FF in one
# session OpenSTA gives that divided clock the SS latency at FF as well). Setup is repaired
# only in the sessions that load SS (ECO_SETUP=1), after slew and capacitance. Only the
# nets that the repair changed are routed again: their wires are taken off here and the
# global routes updated incrementally, and flow/eco_route.tcl completes them in a session
# of its own, after every repair session and the clock-slew stage (flow/eco_clock.tcl),
# around the wires left in place. A net counts as changed when its terminals change, or
# when the legalizer moved or resized a cell on it, since its wires would then miss the
# pins; a swap to another threshold-voltage flavour of the same cell changes no pin and
# counts as neither. A session reads ECO_IN and writes ECO_OUT.
# The wires are extracted in a separate session (flow/extract_spef.tcl) and read here as
# SPEF, since a database written from a session that ran extract_parasitics shows the
# router some two million violations (design review F17). A second repair session reads
# a database whose changed nets have no wires yet; those nets then carry no wire
# parasitics there.
set eco_dir [file dirname [info script]]
set corners $::env(ECO_CORNERS)
set scope $::env(ECO_SCOPE)
source [file join [file dirname [info script]] tct_setup.tcl]
read_db $::env(ECO_IN)
set clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
if {$scope eq "core"} {
  set_false_path -hold -from [get_clocks clk_cfg]
  set_false_path -hold -to [get_clocks clk_cfg]
} elseif {$scope eq "cfg"} {
  set others [get_clocks {clk_core tck}]
  set_false_path -hold -from $others -to $others
} else {
  error "ECO_SCOPE must be core or cfg, not $scope"
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
if {[lsearch $corners SS] >= 0} {
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
}

set block [ord::get_db_block]
set label "${scope}_[join $corners _]"
set file [open $out/eco_$label.txt w]
proc figures {} {
  format "worst hold %.1f ps, total negative hold %.1f ps, worst setup %.1f ps, total negative setup %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}

# Fanout is left out: neither Liberty nor the SDC limits it, and OpenSTA's fanout count
# crashes without a limit.
proc electrical {} {
  format "%d slew and %d capacitance violations" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]
}

# Extracted wires reach the timer only through a SPEF: extract_parasitics alone leaves
# the session without wire parasitics. On r20's round-8 snapshot at SS, setup read +89.8
# ps with no slew violation both before and after extract_parasitics, and -89.1 ps with
# 112 slew violations once the SPEF was read back, as sign-off reads it.
proc annotate {name db} {
  global out corners eco_dir
  set spef $out/$name.spef
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit [file join $eco_dir extract_spef.tcl] > $out/$name.extract.log 2>@1
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# A cell's layout apart from its threshold-voltage flavour. The kit's three libraries
# (L, R, SL) draw each of their 212 cells alike but for the implant layer of its
# obstructions (compared in the LEFs), so a swap between flavours leaves every pin where
# it was and its nets' wires valid. On r20t the repair swapped 474 cells so.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {_ASAP7_75t} name
  return $name
}

# Each net's terminals before the repair, to find the nets that it changes
proc net_terminals {} {
  set terminals [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set terminals [$net getName] [lsort $pins]
  }
  return $terminals
}

annotate eco_${label}_before $::env(ECO_IN)
puts $file "ECO scope $scope, corners $corners, on extracted parasitics"
puts $file "  before: [figures]"
set instances_before [llength [$block getInsts]]
set before [net_terminals]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [footprint [$inst getMaster]]]
}

global_route -start_incremental
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP) eq "1"} {
  # Slew and capacitance on the extracted wires first: the placement's repair worked on
  # estimated wires, and sign-off's electrical check on the snapshot of r20's detailed
  # routing after round 8 found 112 pins over Liberty's 320 ps slew at SS.
  puts $file "  before design repair: [electrical]"
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization 65
  puts $file "  after design repair, before legalization: [electrical]"
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 65
  puts $file "  after setup repair, before legalization: [figures]"
}
repair_timing -hold -hold_margin 5 -max_utilization 65
detailed_placement
global_route -end_incremental -allow_congestion

set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [$inst getLocation] [$inst getOrient] [footprint [$inst getMaster]]]} {
    dict set moved $name 1
  }
}
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set touched [expr {![dict exists $before $name] || [dict get $before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $moved [lindex $pin 0]]} {
      set touched 1
      break
    }
  }
  if {$touched} {
    lappend changed $net
  }
}
set added [expr {[llength [$block getInsts]] - $instances_before}]
puts $file "  instances added: $added, moved or resized: [dict size $moved], nets changed: [llength $changed]"

puts $file "  after hold repair and legalization, changed nets on their old or no wires: [figures]; [electrical]"
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $file "  written to $::env(ECO_OUT), the changed nets without wires"
close $file
write_db $::env(ECO_OUT)
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/eco_$label.rpt
