# Timing repair on the routed database (ECO), one clock scope and corner set a session
# The routed wires are extracted, and setup and then hold are repaired with the same scopes
# as the hold stage (flow/hold.tcl: clk_cfg's paths apart, since with SS and FF in one
# session OpenSTA gives that divided clock the SS latency at FF as well). Setup is repaired
# only in the sessions that load SS (ECO_SETUP=1), after slew and capacitance. Only the nets that the repair changed
# are routed again: their wires are taken off, the global routes are updated incrementally
# and the detailed router completes them around the wires left in place. A net counts as
# changed when its terminals change, or when the legalizer moved or resized a cell on it,
# since its wires would then miss the pins.
# The detailed router can stop with DRT-1231 (a pin without an access point) on a net
# whose wires were kept. A second detailed_route in the same session keeps the first
# one's markers (design review F15), so the session then takes those nets' wires off,
# writes the repaired database to ECO_RETRY and exits with status 3; flow/eco_run.sh then
# starts a fresh session on it with ECO_ROUTE_ONLY=1, which only routes and reports.
set corners $::env(ECO_CORNERS)
set route_only [expr {[info exists ::env(ECO_ROUTE_ONLY)] && $::env(ECO_ROUTE_ONLY) eq "1"}]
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
set file [open $out/eco_$label.txt [expr {$route_only ? "a" : "w"}]]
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
proc annotate {name} {
  global platform out corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $out/$name.spef
    }
  } else {
    read_spef $out/$name.spef
  }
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

if {!$route_only} {
  annotate eco_${label}_before
  puts $file "ECO scope $scope, corners $corners, on extracted parasitics"
  puts $file "  before: [figures]"
  set instances_before [llength [$block getInsts]]
  set before [net_terminals]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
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
    if {[dict get $cells_before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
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

  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set route_needed [llength $changed]
} else {
  puts $file "  fresh session: detailed route of $::env(ECO_IN)"
  set route_needed 1
}

if {$route_needed} {
  set route_log $out/eco_${label}_route.log
  if {[catch {tee -file $route_log {detailed_route -output_drc $out/eco_${label}_drc.rpt -verbose 1}} message]} {
    if {![string match *DRT-1231* $message]} {
      error "ECO detailed route: $message"
    }
    set stuck 0
    set handle [open $route_log]
    foreach line [split [read $handle] "\n"] {
      if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} continue
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO detailed route: DRT-1231 on pin $pin, which has no net"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stuck
      }
    }
    close $handle
    if {!$stuck} {
      error "ECO detailed route: DRT-1231 without a net whose wires could be taken off"
    }
    puts $file "  DRT-1231: wires of $stuck more nets taken off, $::env(ECO_RETRY) written for a fresh session"
    close $file
    write_db $::env(ECO_RETRY)
    exit 3
  }
  annotate eco_${label}_after
}
puts $file "  after:  [figures]; [electrical]"
close $file
write_db $::env(ECO_OUT)
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/eco_$label.rpt
