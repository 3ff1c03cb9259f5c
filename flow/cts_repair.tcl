# Electrical and setup repair with the clock tree, at SS
# Hold is repaired at both corners before global routing.
source [file join [file dirname [info script]] tct_setup.tcl]
read_db $out/cts_tree.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Configuration clock gates
# The tree builder balances each copy of the configuration clock gate as if it were a
# flop, with no tree below it. In run r14 it put six delay buffers between slice gate 1
# and the tree that feeds both that slice's functional gates and the copy there: the
# clk_cfg registers saw 666 ps at SS and the slice's gated flops up to 561 ps, against a
# clk_core mean of 475 (the registers behind the copy in slice 0, with no delay buffers,
# saw 524). Each copy is therefore fed by a buffer of its own beside its slice gate, and
# the delay buffers on its former path are taken out. Connected to the slice gate's
# output without that buffer, the copy's wire slowed the whole of slice 1 by about 48 ps
# (trial on r14's tree). The slice balance below then delays each copy until its
# registers meet the clk_core registers' mean.
set block [ord::get_db_block]
set feed_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set moved 0
set removed 0
proc remove_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
set cfg_gates {}
foreach inst [$block getInsts] {
  if {[string match u_clock_reset.u_cfg_gate.u_icg* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend cfg_gates $inst
  }
}
foreach gate $cfg_gates {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set start $net
  set path {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend path $inst
    set net [[$inst findITerm A] getNet]
  }
  if {$net eq $start} continue
  set slice_gate [[$net getFirstOutput] getInst]
  $clock_pin disconnect
  set name "[$gate getName]_feed"
  set feed [odb::dbInst_create $block $feed_master $name]
  lassign [$slice_gate getLocation] x y
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  [$feed findITerm A] connect $net
  set feed_net [odb::dbNet_create $block "${name}_out"]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  $clock_pin connect $feed_net
  incr moved
  # Delay buffers on the former path, and buffers left without a load
  foreach inst $path {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 || ([string match delaybuf_* [$inst getName]] && [llength [$output getITerms]] == 2)} {
      remove_buffer $inst
      incr removed
    }
  }
}
puts "Configuration clock gates fed beside their slice gates: $moved, buffers taken out: $removed"

# Constraints with the tree
# The port budgets count from the registers' mean clock arrival, which needs the tree.
set clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] cts_balance.tcl]

# Clock network out of the repairs
# The setup repair swapped trunk buffers and slice gates to SLVT after the slices were
# balanced, and the slice means, balanced to within 23 ps, spread over 44 ps again (run
# r13, first trial). Every buffer and gate on the clock network is kept as the tree and
# the balance left it while this stage repairs.
set clock_cells {}
set stack [list [[$block findBTerm clk_core] getNet]]
while {[llength $stack]} {
  set stack [lassign $stack net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      lappend clock_cells $inst
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend stack $output
      }
    }
  }
}
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
puts "Clock network cells kept out of the repairs: [llength $clock_cells]"

# Electrical repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Setup repair
# Bounded at 600 moves, which took about 25 minutes here. In run r07 it took setup
# from -199.2 to about -40 ps. Unbounded, it kept working on the worst clock-gate
# enable and made no progress elsewhere (run r05).
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 600 -max_utilization 62 -skip_last_gasp
detailed_placement
check_placement -verbose

# The hold repair before global routing must buffer the clock gates' enable nets at
# their pins, which it cannot do with the gates kept.
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

write_db $out/cts.odb

source [file join [file dirname [info script]] cts_report.tcl]
