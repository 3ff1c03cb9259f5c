# Static IR estimate for the functional peak, at placement or, with IR_DB set, on a
# routed database (IR_DB names it and IR_TAG the files' suffix). On a routed database the
# clock tree is built and the wires are extracted, so the clock estimate below is left
# out and every cell keeps the timer's own power.
set corners TT
source [file join [file dirname [info script]] tct_setup.tcl]
set routed [info exists ::env(IR_DB)]
set tag [expr {$routed ? "_$::env(IR_TAG)" : ""}]
read_db [expr {$routed ? $::env(IR_DB) : "$out/place.odb"}]
if {$routed} {
  set clock_tree_built 1
}
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {$routed} {
  set_propagated_clock [all_clocks]
  # Extracted wires reach the timer, and so the power, only through a SPEF (as in
  # flow/eco.tcl): before this, the routed estimate had no wire load at all.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/ir$tag.spef
  read_spef $out/ir$tag.spef
} else {
  estimate_parasitics -placement
}

# Activity
# At the functional peak every channel issues and acknowledges each cycle and commits
# run, so we assume that every data net toggles once in four core cycles. The density
# is in transitions per ps, the session's time unit (0.25 per 1000 ps).
set_power_activity -global -density 0.00025 -duty 0.5

# The core reset and the scan enable hold still in functional operation. Their nets and
# the repair buffers behind them get no activity, or a few drivers of 10,000 loads each
# would carry the block's power.
proc quiet_tree {pins} {
  while {[llength $pins]} {
    set pin [lindex $pins 0]
    set pins [lrange $pins 1 end]
    set_power_activity -pins $pin -density 0 -duty 0
    foreach load [get_pins -quiet -filter "direction == input" -of_objects [get_nets -of_objects $pin]] {
      set cell [get_cells -of_objects $load]
      if {[string match {BUF*} [get_property $cell ref_name]] || [string match {INV*} [get_property $cell ref_name]]} {
        lappend pins [get_pins -filter "direction == output" -of_objects $cell]
      }
    }
  }
}
set reset_mux [get_cells -of_objects [get_pins -filter "direction == input" -of_objects [get_nets -of_objects [get_pins u_clock_reset.core_rst_n_sync*/QN]]]]
quiet_tree [get_pins -filter "direction == output" -of_objects [concat [get_cells test_en*] $reset_mux]]
report_power > $out/ir_power$tag.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {!$routed} {
  # Clock tree
  # The clock is ideal before the tree is built, so the timer puts the switching of every
  # clock pin on the gate that drives the net: the four group gates, the cfg gate and the
  # clock gates that synthesis inferred. The drop then piles up at those cells. We take
  # that power off each gate and spread it, with an estimate of the tree, evenly over the
  # gate's sinks, which is where the tree's leaf buffers will stand. The tree's wire is
  # taken as a Steiner tree over the sinks, sqrt(sinks * area of their bounding box) long
  # at the clock wire's capacitance, with one leaf buffer (BUFx12, 1.25 fF in, about as
  # much again inside) for every 16 sinks. A gate keeps only its leakage, because its
  # internal power is read off the ideal net's whole load.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set scene [sta::cmd_scene]
  set wire_cap 0.172
  set buffer_cap 2.5
  set voltage 0.7
  set frequency 1.0e9

  set gates [get_cells -filter "ref_name =~ ICG*" *]
  set base [dict create]
  set share [dict create]
  foreach gate $gates {
    dict set base $gate [lindex [sta::instance_power $gate $scene] 2]
  }
  set clock_mw 0.0
  foreach gate $gates {
    set sinks [get_cells -of_objects [get_pins -filter "direction == input" -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]]]
    set count [llength $sinks]
    if {$count == 0} continue
    set switching [lindex [sta::instance_power $gate $scene] 1]
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign [[sta::sta_to_db_inst $sink] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set spread [expr {(max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])) * \
      double(max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / ($dbu * $dbu)}]
    set tree_cap [expr {sqrt($count * $spread) * $wire_cap + $count / 16.0 * $buffer_cap}]
    set tree_power [expr {$switching + $tree_cap * 1e-15 * $voltage * $voltage * $frequency}]
    set clock_mw [expr {$clock_mw + $tree_power * 1e3}]
    foreach sink $sinks {
      if {![dict exists $base $sink]} {
        dict set base $sink [lindex [sta::instance_power $sink $scene] 3]
      }
      dict set share $sink [expr {([dict exists $share $sink] ? [dict get $share $sink] : 0.0) + $tree_power / $count}]
    }
  }
  puts [format "Clock network and tree estimate: %.2f mW spread over the sinks of %d clock gates" $clock_mw [llength $gates]]

  # Power is set by database name, which keeps the escapes of the bus brackets.
  dict for {inst power} $base {
    if {[dict exists $share $inst]} {
      set power [expr {$power + [dict get $share $inst]}]
    }
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power $power
  }
}

# Macros at their stated active power
set macro_mw {fakeregfile_64x64 2.0 fakeregfile_128x64 3.0 fakeram7_128x64 3.0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  }
}

# Bumps
# Two rows at H/2 - 25 and H/2 + 25 um, one bump every 50 um from x = 25 um, VDD and VSS
# alternating along each row and between the rows. Each feeds the M9 straps of its net
# under its 20 um pad, and those points are the sources. They are also written in the
# sign-off configuration's form (power.sources).
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set middle [expr {$top / 2.0}]
set supply [dict create VDD 0.7 VSS 0.0]
set sources [open $out/ir_sources$tag.toml w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -unique -real $straps]

  set file [open $out/ir_$net_name$tag.vsrc w]
  set points {}
  foreach row {0 1} {
    set y [expr {$middle - 25.0 + 50.0 * $row}]
    for {set k 0} {25.0 + 50.0 * $k < $width} {incr k} {
      set is_vdd [expr {($k + $row) % 2 == 0}]
      if {($net_name eq "VDD") != $is_vdd} continue
      set x [expr {25.0 + 50.0 * $k}]
      puts $file [format "%.3f,%.3f,20.0,%.2f" $x $y [dict get $supply $net_name]]
      foreach strap $straps {
        if {abs($strap - $x) > 10.0} continue
        foreach offset {-8.0 0.0 8.0} {
          set point_y [expr {$y + $offset}]
          if {$point_y > 0.0 && $point_y < $top} {
            lappend points [format {["M9", %.3f, %.3f]} $strap $point_y]
          }
        }
      }
    }
  }
  close $file
  puts $sources "sources.$net_name = \[[join $points {, }]\]"

  analyze_power_grid -net $net_name -vsrc $out/ir_$net_name$tag.vsrc \
    -voltage_file $out/ir_$net_name$tag.voltage.csv
}
close $sources
