# Clock-pin slew repair on the routed database, after the timing ECO (flow/eco.tcl)
# Sign-off limits the slew at the registers' clock pins to 60 ps at the typical corner.
# On r20t one leaf net broke it: clknet_4_10__leaf_clk_slice12_regs, whose BUFx12 stood
# 15 um east of its ten registers, which span 20 um from north to south (17 ps at the
# buffer, 64.7 to 71.2 ps at the registers, 14.1 fF of wire).
# This stage extracts the wires at TT (flow/extract_spef.tcl, in a session of its own;
# design review F17) and, for each clock net with a register clock pin over the limit
# less ECO_CLOCK_MARGIN (5 ps), moves the net's driving buffer to the centre of its
# sinks' bounding box (the fences are gone by then). Only that buffer is legalized
# (every other cell is locked meanwhile), and the wires of its input and output nets are
# taken off for flow/eco_route.tcl to route with the repair's nets. A net whose driver
# is not a buffer is reported and left. It reads ECO_IN and writes ECO_OUT.
set corners TT
set limit 60.0
set margin 5.0
if {[info exists ::env(ECO_CLOCK_MARGIN)] && $::env(ECO_CLOCK_MARGIN) ne ""} {
  set margin $::env(ECO_CLOCK_MARGIN)
}
set eco_dir [file dirname [info script]]
source [file join $eco_dir tct_setup.tcl]
read_db $::env(ECO_IN)
set clock_tree_built 1
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

set block [ord::get_db_block]
set file [open $out/eco_clock.txt w]

proc annotate {name db} {
  global out eco_dir
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $out/$name.spef
  exec openroad -no_init -no_splash -exit [file join $eco_dir extract_spef.tcl] > $out/$name.extract.log 2>@1
  read_spef $out/$name.spef
}

# Cells whose clock pins the limit leaves out: the tree's buffers, inverters and delay
# cells, and the clock gates. On r20t sign-off counted 10 pins over, all of them
# registers, while two slice gates' clock pins read 66.1 and 61.4 ps on the same
# parasitics. Moving a slice gate's driver would also shift a whole slice's clock.
proc tree_cell {master} {
  expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]
        || [string match ICG* $master]}
}

# Register clock pins over a slew (ps), as {pin slew} lists by net
proc clock_pins_over {threshold} {
  set over [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [tree_cell [[[$iterm getInst] getMaster] getName]]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        error "eco_clock: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set slew [get_property $pin slew_max]
      if {$slew > $threshold} {
        dict lappend over [$net getName] [list [get_full_name $pin] $slew]
      }
    }
  }
  return $over
}

proc summary {over} {
  set pins 0
  set worst 0.0
  dict for {net list} $over {
    foreach item $list {
      incr pins
      set worst [expr {max($worst, [lindex $item 1])}]
    }
  }
  format "%d clock pins on %d nets, worst %.1f ps" $pins [dict size $over] $worst
}

annotate eco_clock_before $::env(ECO_IN)
set over [clock_pins_over [expr {$limit - $margin}]]
puts $file "Clock-pin slew at TT, limit $limit ps, repair above [expr {$limit - $margin}] ps"
puts $file "  before: [summary $over]; over the limit: [summary [clock_pins_over $limit]]"
set changed {}
set moved {}
dict for {name list} $over {
  set net [$block findNet $name]
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts $file "  $name: driver is not a buffer, left as it is"
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  if {[llength [$block getRegions]]} {
    error "eco_clock: the database has fences, which this stage does not handle"
  }
  set box [$driver getBBox]
  set from [format "(%.2f, %.2f)" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  set master [$driver getMaster]
  $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  lappend moved $driver
  puts $file "  $name: [llength $list] pins over, [$driver getName] moved from $from towards ([format %.2f [expr {$x / 1000.0}]], [format %.2f [expr {$y / 1000.0}]])"
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend changed [$iterm getNet]
    }
  }
}
if {![llength $moved]} {
  puts $file "  no clock net over [expr {$limit - $margin}] ps"
  close $file
  write_db $::env(ECO_OUT)
  exit 0
}

# Legalize the moved buffers alone
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $moved {
  set box [$inst getBBox]
  puts $file "  [$inst getName] legalized at ([format %.2f [expr {[$box xMin] / 1000.0}]], [format %.2f [expr {[$box yMin] / 1000.0}]])"
}
foreach net [lsort -unique $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
puts $file "  nets to route again: [llength [lsort -unique $changed]]"
close $file
write_db $::env(ECO_OUT)
