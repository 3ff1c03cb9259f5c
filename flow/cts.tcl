# Clock tree, and the macro clock pins on the register tree
set corners {SS FF}
source [file join [file dirname [info script]] tct_setup.tcl]
read_db $out/place.odb
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# Macro clock pins off the tree
# Left on, the tree builder gives the macros a tree of their own, clocked well ahead of
# the flops that feed them. They join the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off: [llength $macro_clocks]"

# Leaf gates off the tree
# Each functional gate drives its own cluster of flops (flow/stitch.tcl), so the tree
# builder is kept off its net. Left on, it gives every gate a small tree of its own, two
# buffer levels deep, and pads the ungated flops with delay buffers to match (run r10).
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_reset.* [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set outer 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set outer 1
    }
  }
  if {!$outer} {
    lappend leaf_nets [$net getName]
  }
}
set_cts_config -skip_nets $leaf_nets
puts "Leaf gate nets kept off the tree: [llength $leaf_nets]"

# Clock gates' clock nets before the tree, to check them after it
set gate_clocks {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    lappend gate_clocks [list $inst [$net getName]]
  }
}

# Tree
# One tree from clk_core, balanced through the slice gates to the leaf gates and the
# ungated flops. The slice gates stand at their slices' middles, so the top of the tree
# is the trunk to the 32 slice taps.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Lone sinks
# Sink clustering gives a flop or leaf gate with no neighbour in reach no leaf buffer
# and leaves it on the branch net one level up, where it sees the clock about 35 ps at
# SS before its neighbours. Each such sink gets a leaf buffer of its own at its pin.
set lone_sinks {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set branch 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match clkbuf_* [$load getName]]} {
      set branch 1
    } elseif {[string match *DF* $master] || ([string match ICG* $master] && ![string match u_clock_reset.* [$load getName]])} {
      lappend sinks $iterm
    }
  }
  if {$branch} {
    lappend lone_sinks {*}$sinks
  }
}
set leaf_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach iterm $lone_sinks {
  set net [$iterm getNet]
  set name "clkbuf_lone_[incr lone_buffers]"
  set buffer [odb::dbInst_create $block $leaf_buffer $name]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
}
puts "Lone sinks given a leaf buffer: [llength $lone_sinks]"
detailed_placement

# In run r12 the tree builder left one functional gate copy with its clock pin open
# (_134374__slice12, below slice gate 12), which the timer reads as a clock that never
# arrives. Such a gate is put back on the net that it had before the tree, and counted.
set reconnected 0
foreach entry $gate_clocks {
  lassign $entry inst net_name
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} continue
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "[$inst getName] lost its clock net $net_name in the tree"
  }
  $clock_pin connect $net
  incr reconnected
}
puts "Clock gates put back on their clock nets: $reconnected"

# Macro clock pins onto the register tree
# Each macro gets a clock buffer of its own beside its pins, fed one tree level above
# the nearest leaf buffer of its own gated clock. Fed from the leaf buffer's own input
# net, the macros saw their clock at 490 to 512 ps at SS against a flop mean of 475 in
# run r14: late for the read paths into the merge network (the worst setup, from tag map
# 7) and for the hold of the write inputs (127 data, 62 address endpoints short at FF).
# One level up they see it about one buffer ahead of the flops around them.
proc tree_nets {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match CLKBUF* $master]} {
      lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

set db [ord::get_db]
set macro_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set macro_feeds {}
foreach entry $macro_clocks {
  lassign $entry iterm net
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set feed $net
  set best_distance inf
  foreach leaf [tree_nets $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    set has_flop 0
    foreach sink [$leaf getITerms] {
      if {[string match *DF* [[[$sink getInst] getMaster] getName]]} {
        set has_flop 1
        break
      }
    }
    if {!$has_flop} continue
    set driver [$driver getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set feed [$input getNet]
      set best_distance $distance
    }
  }
  set upper [$feed getFirstOutput]
  if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
    set upper_input [[$upper getInst] findITerm A]
    if {[$upper_input getNet] ne "NULL"} {
      set feed [$upper_input getNet]
    }
  }
  set key "[$macro getName],[$feed getName]"
  if {![dict exists $macro_feeds $key]} {
    set name "[$macro getName]_clock_buffer[dict size $macro_feeds]"
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect [odb::dbNet_create $block "${name}_out"]
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    dict set macro_feeds $key $buffer
  }
  $iterm connect [[[dict get $macro_feeds $key] findITerm Y] getNet]
}
puts "Macro clock buffers: [dict size $macro_feeds]"
detailed_placement

write_db $out/cts_tree.odb
