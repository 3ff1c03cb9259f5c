# Timing and clock latency by slice and at the port registers, after the tree
set block [ord::get_db_block]

# Timing with the tree
set file [open $out/cts_timing.txt w]
puts $file [format "worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $file
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/cts_hold.rpt

proc latency_ps {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list $low $high $mean
}

# Slices
set chains [open $out/scan_chains.tsv]
gets $chains
set slice_pins {}
while {[gets $chains line] >= 0} {
  lassign [split $line \t] chain group position instance
  if {![dict exists $cfg_flops "$instance/CLK"]} {
    dict lappend slice_pins $chain "$instance/CLK"
  }
}
close $chains

set file [open $out/cts_skew.txt w]
puts $file "Clock latency at SS in ps, clk_core to each flop's clock pin, with propagated clocks; the slices' rows count the clk_core registers"
puts $file [format "%-6s %-6s %-8s %-8s %-8s %-8s %-8s" slice group gate min max mean spread]
set all {}
set means {}
dict for {slice pins} $slice_pins {
  set values [lmap pin $pins {latency_ps $pin}]
  lappend all {*}$values
  lassign [summary $values] low high mean
  lappend means $mean
  set gate_name [expr {$slice < 4 ? "u_clock_reset.g_group\\\[$slice\\\].u_group_gate.u_icg" : "u_clock_reset.g_group\\\[[expr {$slice % 4}]\\\].u_group_gate.u_icg_slice$slice"}]
  set gate [latency_ps "$gate_name/CLK"]
  puts $file [format "%-6d %-6d %-8.1f %-8.1f %-8.1f %-8.1f %-8.1f" $slice [expr {$slice % 4}] $gate $low $high $mean [expr {$high - $low}]]
}
lassign [summary $all] low high mean
lassign [summary $means] mean_low mean_high
puts $file [format "all flops: min %.1f max %.1f mean %.1f, spread %.1f" $low $high $mean [expr {$high - $low}]]
puts $file [format "slice means: from %.1f to %.1f, spread %.1f" $mean_low $mean_high [expr {$mean_high - $mean_low}]]

# Macro clock pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set line [format "macro %s:" [$inst getName]]
  foreach pin {clk rclk wclk} {
    if {[$inst findITerm $pin] ne "NULL"} {
      append line [format " %s %.1f" $pin [latency_ps "[$inst getName]/$pin"]]
    }
  }
  puts $file $line
}

# clk_cfg registers, by copy of the configuration clock gate (flow/cts_balance.tcl)
dict for {gate pins} $cfg_pins {
  lassign [summary [lmap pin $pins {latency_ps $pin}]] cfg_low cfg_high cfg_mean
  puts $file [format "clk_cfg registers behind %s (%d): min %.1f max %.1f mean %.1f" $gate [llength $pins] $cfg_low $cfg_high $cfg_mean]
}

# Port registers
# The flops that take a north or south input or drive an output, through logic only.
proc is_flop {inst} {
  string match *DF* [[$inst getMaster] getName]
}

proc cone_flops {net direction} {
  set flops {}
  set seen {}
  set stack [list $net]
  while {[llength $stack]} {
    set stack [lassign $stack net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {$direction eq "forward"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          lappend flops $inst
        } elseif {![[$inst getMaster] isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend stack [$output getNet]
            }
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[is_flop $inst]} {
        lappend flops $inst
      } elseif {![[$inst getMaster] isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            lappend stack [$input getNet]
          }
        }
      }
    }
  }
  return $flops
}

foreach {label pattern} {north n_* south s_*} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach inst [cone_flops [$bterm getNet] $direction] {
      lappend pins "[$inst getName]/CLK"
    }
  }
  set pins [lsort -unique $pins]
  if {![llength $pins]} {
    puts $file "$label port registers: none found"
    continue
  }
  lassign [summary [lmap pin $pins {latency_ps $pin}]] low high mean
  puts $file [format "%s port registers (%d): min %.1f max %.1f mean %.1f" $label [llength $pins] $low $high $mean]
}

# Leaf gates
# Clock at each functional gate against the mean at its flops, through any buffers
# between them
set lags {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_reset.* [$inst getName]]} continue
  set pins {}
  set stack [list [[$inst findITerm GCLK] getNet]]
  while {[llength $stack]} {
    set stack [lassign $stack net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_flop $load]} {
        lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match BUF* [[$load getMaster] getName]] && [[$load findITerm Y] getNet] ne "NULL"} {
        lappend stack [[$load findITerm Y] getNet]
      }
    }
  }
  set flops [summary [lmap pin $pins {latency_ps $pin}]]
  lappend lags [expr {[lindex $flops 2] - [latency_ps "[$inst getName]/CLK"]}]
}
lassign [summary $lags] low high mean
puts $file [format "leaf gates (%d): clock at the flops %.1f to %.1f ps after the gate, mean %.1f" [llength $lags] $low $high $mean]
set delay_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] delaybuf_*]]
puts $file "delay buffers from the tree builder: $delay_buffers"
close $file
