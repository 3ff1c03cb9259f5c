# Clock gates and synchronizers of copepod_tct, found in the flat netlist

# Output pins of scan group k's gates. The flow clones each group gate into slice
# gates whose names begin with the original's, so the match is on that prefix.
proc group_gate_outputs {k} {
  set gates [get_cells -filter "ref_name =~ ICG*" "u_clock_reset.g_group*$k*.u_group_gate.*"]
  return [get_pins -of_objects $gates -filter "direction == output"]
}

proc cfg_gate_output {} {
  set gate [get_cells -filter "ref_name =~ ICG*" u_clock_reset.u_cfg_gate.*]
  return [get_pins -of_objects $gate -filter "direction == output"]
}

# Data pins of a synchronizer's first stage, the flops that drive its stage net
proc sync_inputs {instance} {
  return [get_pins "$instance.stage*/D"]
}

# Data pins of the phase counter and the two scan enable registers. Synthesis names the
# first scan enable register after test_en, the net it drives.
proc phase_inputs {} {
  set cells [get_cells -filter "ref_name =~ DFF*" {u_clock_reset.phase* u_clock_reset.scan_enable_* test_en*}]
  set pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
  if {[llength $pins] != 5} {
    error "phase_inputs: found [llength $pins] of the 5 registers"
  }
  return $pins
}

# Driver of test_en, the scan enable register's output behind any inverters
proc scan_enable_output {} {
  return [get_pins -of_objects [get_nets test_en] -filter "direction == output"]
}

# Copies of the configuration gate in the scan modes, each as its output pin, the group
# of the clock at its clock pin and a name for its own clock. Call it before those
# clocks are made.
proc cfg_gate_groups {group_clock} {
  set found {}
  set copies [dict create]
  foreach gate_output [cfg_gate_output] {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $gate_output] -filter "lib_pin_name == CLK"]
    regexp "^$group_clock\(\[0-3\]\)\$" [get_name [get_property $clock_pin clocks]] -> group
    dict incr copies $group
    set name ${group_clock}_cfg$group
    if {[dict get $copies $group] > 1} {
      append name _[dict get $copies $group]
    }
    lappend found [list $gate_output $group $name]
  }
  return $found
}

# Clocks of the registers, clock gates and macros behind a port that match a pattern,
# judged at the cells' clock inputs
proc port_clocks {port pattern} {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
  }
  set clocks {}
  foreach end $ends {
    if {[catch {get_cells -of_objects $end} cell]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      foreach clock [get_property $pin clocks] {
        if {[regexp $pattern [get_name $clock]]} {
          lappend clocks [get_name $clock]
        }
      }
    }
  }
  return [lsort -unique $clocks]
}
