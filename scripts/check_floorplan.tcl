# Floorplan and scan targets on a placed database: openroad -exit scripts/check_floorplan.tcl
# with CHECK_DB naming the database. Prints every failure and exits 1 if there is one.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc um {value} {
  expr {$value / double($::dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Outline
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - 5.0) > 0.05} {
  fail [format "outline is %.3f x %.3f um, not five to one" $die_width $die_height]
}

# Utilization
# Cells, taps and macros over the core, at most the routed target of 54%. Fillers
# don't count.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization > 54.0} {
  fail [format "utilization %.1f%% is above 54%%" $utilization]
}

# Macros
set keep_outs {}
set tagmaps {}
set sequencer {}
set halo 1.99
# The dependents-row macros stand 32 rows below the north edge, and the channel over
# them is part of their keep-out.
set row_channel 8.64
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY R180 MX}} {
    fail "$name has orientation $orient"
  }
  if {[regexp {^g_tagmap\[(\d)\]\.} $name -> lane]} {
    set expected [expr {$lane < 4 ? "MY" : "R0"}]
    if {$orient ne $expected} {
      fail "$name is $orient, not $expected"
    }
    if {$y0 - $core_y0 > 0.1} {
      fail "$name is not flush with the south edge"
    }
    dict set tagmaps $lane [list $x0 $x1]
  } elseif {[string match g_row* $name]} {
    if {abs($core_y1 - $y1 - $row_channel) > 0.1} {
      fail [format "%s stands %.2f um below the north edge, not %.2f" $name [expr {$core_y1 - $y1}] $row_channel]
    }
    if {$x0 < $die_width / 4.0 || $x1 > 3.0 * $die_width / 4.0} {
      fail "$name is outside the middle half"
    }
    lappend sequencer [list $name $x0 $x1]
    set y1 $core_y1
  } else {
    if {$core_y1 - $y1 > 0.1} {
      fail "$name is not flush with the north edge"
    }
    if {$x0 < $die_width / 4.0 || $x1 > 3.0 * $die_width / 4.0} {
      fail "$name is outside the middle half"
    }
    lappend sequencer [list $name $x0 $x1]
  }

  lappend keep_outs [list $name [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

# Keep-outs: no cell inside a macro or its halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1} {
      fail "[$inst getName] lies in the keep-out of $name"
    }
  }
}

if {[dict size $tagmaps] != 8 || [llength $sequencer] != 4} {
  fail "found [dict size $tagmaps] tag maps and [llength $sequencer] sequencer macros"
}
for {set lane 1} {$lane < 8} {incr lane} {
  if {[lindex [dict get $tagmaps $lane] 0] <= [lindex [dict get $tagmaps [expr {$lane - 1}]] 0]} {
    fail "tag maps are not in channel order at channel $lane"
  }
}

# One sequencer macro in each 50 um bump column, and none above a tag map
set columns {}
foreach macro $sequencer {
  lassign $macro name x0 x1
  set column [expr {int(floor(($x0 + $x1) / 2.0 / 50.0))}]
  if {floor($x0 / 50.0) != floor($x1 / 50.0)} {
    fail "$name straddles two bump columns"
  }
  if {$column in $columns} {
    fail "$name shares bump column $column"
  }
  lappend columns $column
  dict for {lane range} $tagmaps {
    if {$x1 > [lindex $range 0] && $x0 < [lindex $range 1]} {
      fail "$name stands above the tag map of channel $lane"
    }
  }
}

# Pins by edge
# Supply pins are the M9 straps; signal pins lie on M4 or M5.
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      # The centre places a pin along its edge; the box's outer side says which edge it
      # touches, since routing draws the west pins longer than the floorplan does.
      set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      set x_low [um [$pin_box xMin]]
      set y_low [um [$pin_box yMin]]
      set y_high [um [$pin_box yMax]]
      set layer [[$pin_box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "M9"} {
          fail "supply pin $name is on $layer"
        }
        continue
      }
      if {$layer ni {M4 M5}} {
        fail "pin $name is on $layer"
      }
      if {[string match n_* $name]} {
        if {$y_high < $die_height - 0.001 || $x < $die_width / 4.0 || $x > 3.0 * $die_width / 4.0} {
          fail "pin $name is not on the north edge over the middle half"
        }
      } elseif {[regexp {^s_ch(\d)_} $name -> lane]} {
        lassign [dict get $tagmaps $lane] x0 x1
        if {$y_low > 0.001 || $x < $x0 || $x > $x1} {
          fail "pin $name is not on the south edge under its tag map"
        }
      } elseif {$name in {clk_core core_rst_n}} {
        if {$y_low > 0.001 || $x < [lindex [dict get $tagmaps 3] 1] || $x > [lindex [dict get $tagmaps 4] 0]} {
          fail "pin $name is not on the south edge between channels 3 and 4"
        }
      } elseif {[regexp {^(axi_|scan_|tap_|cfg_)} $name]} {
        if {$x_low > 0.001} {
          fail "pin $name is not on the west edge"
        }
      } else {
        fail "pin $name has no edge"
      }
    }
  }
}

# Routing layers
# Signals are not routed yet at placement, so the pins above and the flow's own layer
# setting stand for them. Only the supplies have special wires, and they reach M9.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    fail "special net [$net getName] is not a supply"
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL"} {
        dict set supply_layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    fail "the grid has no $layer"
  }
}
foreach script [glob [file join [file dirname [info script]] .. flow *.tcl]] {
  set file [open $script]
  set text [read $file]
  close $file
  foreach {match top} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\S+-(\S+)} $text] {
    if {$top ne "M7"} {
      fail "[file tail $script] routes signals up to $top"
    }
  }
}

# Scan
# Every flop is a scan flop with SE on test_en (behind buffers), apart from the TAP, the clock and reset
# unit and the synchronizers. Synthesis may name a synchronizer's second stage or the
# scan enable register after the net each drives.
set non_scan {u_clock_reset.* u_tap.* *_sync.* *_sync$* test_en$*}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match SDFH* $master]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    while {$enable ne "NULL" && [$enable getName] ne "test_en"} {
      set driver [$enable getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set enable "NULL"
      } else {
        set enable [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {$enable eq "NULL"} {
      fail "scan flop $name has SE off test_en"
    }
  } elseif {[string match DFF* $master]} {
    set allowed [string match DFFASRHQN* $master]
    foreach pattern $non_scan {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      fail "flop $name is not a scan flop"
    }
  }
}
puts "scan flops $scan_flops"

# Chains
# With CHECK_CHAINS set, the chains must be stitched: 32 of them, lengths within one,
# each through one slice and clocked by slice gates of its own group only, so that
# none crosses between groups.
proc through_buffers {net} {
  set loads {}
  # A buffer whose output is unconnected ends the chain there: no load
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    # BUF* and the HB* delay cells that hold repair puts on shift paths both pass A to Y
    if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
      lappend loads {*}[through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

proc slice_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set name [string map {\\ {}} [$gate getName]]
    if {[string match u_clock_reset.g_group*.u_group_gate* $name]} {
      return $name
    }
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set net [[$gate findITerm CLK] getNet]
    } else {
      set net [[$gate findITerm A] getNet]
    }
  }
  return ""
}

if {[info exists ::env(CHECK_CHAINS)]} {
  set chained 0
  set lengths {}
  set centres {}
  for {set chain 0} {$chain < 32} {incr chain} {
    set group [expr {$chain % 4}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      set port [$block findBTerm "scan_in\\\[$chain\\\]"]
    }
    set net [$port getNet]
    set length 0
    set gates {}
    set x_sum 0.0
    while {1} {
      set loads {}
      foreach load [through_buffers $net] {
        lassign $load kind object
        if {$kind eq "port" || [[$object getMTerm] getName] eq "SI"} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        fail "chain $chain: [llength $loads] scan loads after $length stages"
        break
      }
      lassign [lindex $loads 0] kind load
      if {$kind eq "port"} {
        if {[string map {\\ {}} [$load getName]] ne "scan_out\[$chain\]"} {
          fail "chain $chain ends at [$load getName]"
        }
        break
      }
      set inst [$load getInst]
      incr length
      set gate [slice_gate $inst]
      if {![string match "u_clock_reset.g_group\\\[$group\\\].*" $gate]} {
        fail "chain $chain: [$inst getName] is clocked by '$gate', not a group $group slice gate"
      }
      dict set gates $gate 1
      set x_sum [expr {$x_sum + [um [[$inst getBBox] xMin]]}]
      set net [[$inst findITerm QN] getNet]
      if {$length > 20000} {
        fail "chain $chain does not end"
        break
      }
    }
    if {[dict size $gates] > 1} {
      fail "chain $chain runs through [dict size $gates] slice gates"
    }
    incr chained $length
    lappend lengths $length
    lappend centres [expr {$length ? $x_sum / $length : 0.0}]
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "chains 32, $chained flops, lengths $shortest to $longest"
  if {$longest - $shortest > 1} {
    fail "chain lengths differ by [expr {$longest - $shortest}]"
  }
  if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on a chain"
  }
  for {set chain 1} {$chain < 32} {incr chain} {
    if {[lindex $centres $chain] <= [lindex $centres [expr {$chain - 1}]]} {
      fail "chain $chain does not lie east of chain [expr {$chain - 1}]"
    }
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
