# Slice balance: delay buffers in front of the early slices' gates
# The tree builder balances the tree below each slice gate, but not the slices against
# one another. In run r07 the slice means spread over 90 ps and the port registers
# stood up to 111 ps from their mean, against 50 ps. Each slice's gate gets a chain of
# buffers in front of its clock pin, so that the mean latency of its flops meets that of
# the latest slice. Chains are rounded down and the remainder is taken in a second and
# third pass, so no slice is pushed past the latest.
#
# The tree stage runs it on placement parasitics. The global-routing stage runs it again
# on the global routes (balance_routes 1), since there the routed clock wires moved the
# slice means of run r16 apart again, from 24 to 102 ps; each change is then routed
# incrementally before it is measured.
set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {![info exists balance_routes]} {
  set balance_routes 0
}
if {![info exists balance_report]} {
  set balance_report $out/cts_balance.txt
}
if {![info exists balance_prefix]} {
  set balance_prefix balance
}

proc balance_estimate {} {
  if {$::balance_routes} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc balance_open {} {
  if {$::balance_routes} {
    global_route -start_incremental
  }
}

proc balance_close {} {
  detailed_placement
  if {$::balance_routes} {
    global_route -end_incremental -allow_congestion
  }
  balance_estimate
}

# The first pass assumes 30 ps a buffer, longer than a BUFx2 with one gate pin for its
# load, and the later passes use the delay that the first one measured.
set balance_step 30.0

proc slice_gate {slice} {
  if {$slice < 4} {
    set name "u_clock_reset.g_group\\\[$slice\\\].u_group_gate.u_icg"
  } else {
    set name "u_clock_reset.g_group\\\[[expr {$slice % 4}]\\\].u_group_gate.u_icg_slice$slice"
  }
  set gate [[ord::get_db_block] findInst $name]
  if {$gate eq "NULL"} {
    error "slice gate $name not found"
  }
  return $gate
}

# Flop clock pins below a clock net, through buffers and clock gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[tree_sinks $output]
      }
    } elseif {[string match *DF* $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# The clk_cfg registers behind each copy of the configuration clock gate. They are
# balanced on their own below, after the slices, and kept out of the slice means.
set cfg_pins {}
foreach gate [$block getInsts] {
  if {[string match u_clock_reset.u_cfg_gate.u_icg* [$gate getName]] && [string match ICG* [[$gate getMaster] getName]]} {
    dict set cfg_pins [$gate getName] [tree_sinks [[$gate findITerm GCLK] getNet]]
  }
}
set cfg_flops [dict create]
dict for {gate pins} $cfg_pins {
  foreach pin $pins {
    dict set cfg_flops $pin $gate
  }
}

set chains [open $out/scan_chains.tsv]
gets $chains
set slice_pins {}
while {[gets $chains line] >= 0} {
  lassign [split $line \t] slice group position instance
  if {![dict exists $cfg_flops "$instance/CLK"]} {
    dict lappend slice_pins $slice "$instance/CLK"
  }
}
close $chains

proc pin_means {groups} {
  set means {}
  dict for {key pins} $groups {
    set values [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  return $means
}

proc slice_means {} {
  return [pin_means $::slice_pins]
}

proc delay_gate {gate count} {
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$gate getLocation] x y
  $clock_pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name "[$gate getName]_$::balance_prefix[incr ::balance_buffers]"
    set buffer [odb::dbInst_create $block $::balance_master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $clock_pin connect $net
}

set balance_buffers 0
balance_estimate
set before [slice_means]
set file [open $balance_report w]
for {set pass 1} {$pass <= 3} {incr pass} {
  set means [slice_means]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added {}
  dict for {slice mean} $means {
    set count [expr {int(($target - $mean) / $balance_step)}]
    if {$count > 0} {
      dict set added $slice $count
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $added]]
  puts $file [format "pass %d: latest slice %.1f ps, %.1f ps a buffer, %d buffers added" $pass $target $balance_step $total]
  if {$total == 0} break
  balance_open
  dict for {slice count} $added {
    delay_gate [slice_gate $slice] $count
  }
  balance_close
  set moved [slice_means]
  set delays {}
  dict for {slice count} $added {
    lappend delays [expr {([dict get $moved $slice] - [dict get $means $slice]) / $count}]
  }
  set balance_step [expr {max(5.0, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
}

puts $file [format "%-6s %-10s %-10s" slice before after]
set after [slice_means]
dict for {slice mean} $before {
  puts $file [format "%-6d %-10.1f %-10.1f" $slice $mean [dict get $after $slice]]
}
set low [tcl::mathfunc::min {*}[dict values $after]]
set high [tcl::mathfunc::max {*}[dict values $after]]
puts $file [format "slice means after: %.1f to %.1f ps, %d buffers" $low $high $balance_buffers]

# Configuration clock gates
# Each copy gets a chain in front of its clock pin, so that the mean latency of its
# clk_cfg registers meets the mean of the slice means: the registers on either side of
# a crossing between clk_core and clk_cfg then see the same clock. The step starts at
# the delay that the slices measured.
set target [expr {[tcl::mathop::+ {*}[dict values $after]] / double([dict size $after])}]
set cfg_before [pin_means $cfg_pins]
set cfg_buffers_before $balance_buffers
for {set pass 1} {$pass <= 3} {incr pass} {
  set means [pin_means $cfg_pins]
  set added {}
  dict for {gate mean} $means {
    set count [expr {int(($target - $mean) / $balance_step)}]
    if {$count > 0} {
      dict set added $gate $count
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $added]]
  puts $file [format "configuration gates, pass %d: target %.1f ps, %.1f ps a buffer, %d buffers added" $pass $target $balance_step $total]
  if {$total == 0} break
  balance_open
  dict for {gate count} $added {
    delay_gate [$block findInst $gate] $count
  }
  balance_close
  set moved [pin_means $cfg_pins]
  set delays {}
  dict for {gate count} $added {
    lappend delays [expr {([dict get $moved $gate] - [dict get $means $gate]) / $count}]
  }
  set balance_step [expr {max(5.0, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
}
set cfg_after [pin_means $cfg_pins]
puts $file [format "%-45s %-8s %-10s %-10s" "configuration gate" registers before after]
dict for {gate mean} $cfg_before {
  puts $file [format "%-45s %-8d %-10.1f %-10.1f" $gate [llength [dict get $cfg_pins $gate]] $mean [dict get $cfg_after $gate]]
}
puts $file [format "configuration gates: %d buffers, clk_core target %.1f ps" [expr {$balance_buffers - $cfg_buffers_before}] $target]
close $file
