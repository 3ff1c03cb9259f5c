# Scan slices, slice clock gates and chain stitching on the legalized global placement
source [file join [file dirname [info script]] tct_setup.tcl]
read_db $out/global.odb

set block [ord::get_db_block]
set db [ord::get_db]
set slices 32

proc center_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc center_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# A port bit, named as the netlist's reader wrote it
proc port_bit {name index} {
  foreach form [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    set bterm [[ord::get_db_block] findBTerm $form]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "no port $name\[$index\]"
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# Group gates
set group_gates {}
for {set group 0} {$group < 4} {incr group} {
  set gate [$block findInst "u_clock_reset.g_group\\\[$group\\\].u_group_gate.u_icg"]
  if {$gate eq "NULL"} {
    error "group gate $group not found"
  }
  lappend group_gates $gate
}

# Clock sinks below the group gates
# Each sink keeps the functional gates between it and its group gate, top first, so that
# the same gates can be rebuilt for every slice. A gate with another gate below it is
# marked as an outer gate.
set sinks {}
proc collect_sinks {net path} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        error "clock net [$net getName] reaches [$inst getName] off its clock pin"
      }
      if {[llength $path]} {
        set ::outer([lindex $path end]) 1
      }
      collect_sinks [[$inst findITerm GCLK] getNet] [concat $path [list $inst]]
    } else {
      lappend ::sinks [list $iterm $path]
    }
  }
}
foreach gate $group_gates {
  collect_sinks [[$gate findITerm GCLK] getNet] {}
}

# Slices
# The strip is cut into slices of equal scan flip-flop count by x. Other sinks (macros,
# synchronizer stages) take the slice whose span holds them.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops [list $inst [center_x $inst] [center_y $inst]]
  }
}
set scan_flops [lsort -integer -index 1 [lsort -integer -index 2 $scan_flops]]
set count [llength $scan_flops]
set bounds {}
set members {}
for {set slice 0} {$slice < $slices} {incr slice} {
  set first [expr {$slice * $count / $slices}]
  set last [expr {($slice + 1) * $count / $slices - 1}]
  lappend members [lrange $scan_flops $first $last]
  if {$slice > 0} {
    lappend bounds [lindex $scan_flops $first 1]
  }
}
foreach entry $scan_flops {
  set slice_of([[lindex $entry 0] getName]) -1
}
for {set slice 0} {$slice < $slices} {incr slice} {
  foreach entry [lindex $members $slice] {
    set slice_of([[lindex $entry 0] getName]) $slice
  }
}
proc slice_at {x} {
  set slice 0
  foreach bound $::bounds {
    if {$x >= $bound} {
      incr slice
    }
  }
  return $slice
}

# Slice gates
# Slice k's gate is a copy of group k mod 4's gate. The group gate itself serves slice k
# for k below 4. The copies keep the group gate's name as a prefix, which the scan mode
# constraints match.
set slice_gate {}
for {set slice 0} {$slice < $slices} {incr slice} {
  set original [lindex $group_gates [expr {$slice % 4}]]
  if {$slice < 4} {
    set gate $original
    [[$gate findITerm GCLK] getNet] rename clk_slice$slice
  } else {
    set gate [odb::dbInst_create $block [$original getMaster] "[$original getName]_slice$slice"]
    foreach pin {CLK ENA SE} {
      [$gate findITerm $pin] connect [[$original findITerm $pin] getNet]
    }
    [$gate findITerm GCLK] connect [odb::dbNet_create $block clk_slice$slice]
  }
  lappend slice_gate $gate
}

# Outer gates, copied per slice
# An outer gate stays a node of the tree, like a slice gate: one copy for each slice that
# it reaches, with the tree built below it. Here that is only the configuration clock
# gate, whose output is the root of clk_cfg. The original of each gate serves the first
# slice that needs it.
proc gate_for {path slice} {
  global block clone
  set gate [lindex $path end]
  if {[info exists clone($gate,$slice)]} {
    return $clone($gate,$slice)
  }
  if {[llength $path] == 1} {
    set parent_gate [lindex $::slice_gate $slice]
  } else {
    set parent_gate [gate_for [lrange $path 0 end-1] $slice]
  }
  set parent_net [[$parent_gate findITerm GCLK] getNet]
  if {![info exists clone($gate,net)]} {
    set copy $gate
    set clone($gate,net) [[$gate findITerm GCLK] getNet]
  } else {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_slice$slice"]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect [odb::dbNet_create $block "[$clone($gate,net) getName]_slice$slice"]
    incr ::gate_copies
  }
  [$copy findITerm CLK] disconnect
  [$copy findITerm CLK] connect $parent_net
  set clone($gate,$slice) $copy
  return $copy
}

set gate_copies 0
set leaf_count [dict create]
set leaf_sinks [dict create]
foreach sink $sinks {
  lassign $sink iterm path
  set inst [$iterm getInst]
  if {[info exists slice_of([$inst getName])]} {
    set slice $slice_of([$inst getName])
  } else {
    set slice [slice_at [center_x $inst]]
  }
  dict lappend leaf_count $slice $inst
  if {[llength $path] && ![info exists outer([lindex $path end])]} {
    dict lappend leaf_sinks [list $path $slice] [list $iterm [center_x $inst] [center_y $inst]]
    continue
  }
  if {[llength $path]} {
    set driver [gate_for $path $slice]
  } else {
    set driver [lindex $slice_gate $slice]
  }
  $iterm disconnect
  $iterm connect [[$driver findITerm GCLK] getNet]
}

# Leaf gates
# Every other functional gate is copied once for each cluster of its flops in a slice
# and drives that cluster directly, with no clock buffer below it, so that it sees its
# clock only its own delay ahead of its flops. A cluster holds at most 20 flops within
# 20 um of width plus height. Larger sets are cut in half across their longer side.
set cluster_size 20
set cluster_span [expr {20 * [$block getDbUnitsPerMicron]}]

proc clusters {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $flops] <= $::cluster_size && $width + $height <= $::cluster_span} {
    return [list $flops]
  }
  set flops [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $flops]
  set half [expr {[llength $flops] / 2}]
  concat [clusters [lrange $flops 0 $half-1]] [clusters [lrange $flops $half end]]
}

# ICGx1, as synthesis maps the gates, would take about 100 ps at SS to drive 20 flops,
# with 190 ps of slew. ICGx5 takes about 45 ps, close to a leaf clock buffer.
set leaf_master [$db findMaster ICGx5_ASAP7_75t_R]
set leaf_gates 0
set largest_cluster 0
dict for {key flops} $leaf_sinks {
  lassign $key path slice
  set gate [lindex $path end]
  if {[llength $path] == 1} {
    set parent [lindex $slice_gate $slice]
  } else {
    set parent [gate_for [lrange $path 0 end-1] $slice]
  }
  set parent_net [[$parent findITerm GCLK] getNet]
  set index 0
  foreach cluster [clusters $flops] {
    if {![info exists leaf_net($gate)]} {
      set copy $gate
      set net [[$gate findITerm GCLK] getNet]
      set leaf_net($gate) $net
      $copy swapMaster $leaf_master
    } else {
      set copy [odb::dbInst_create $block $leaf_master "[$gate getName]_slice${slice}_$index"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$leaf_net($gate) getName]_slice${slice}_$index"]
      [$copy findITerm GCLK] connect $net
      incr gate_copies
    }
    [$copy findITerm CLK] disconnect
    [$copy findITerm CLK] connect $parent_net
    foreach flop $cluster {
      set iterm [lindex $flop 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr leaf_gates
    set largest_cluster [expr {max($largest_cluster, [llength $cluster])}]
    incr index
  }
}
puts "Functional gate copies: $gate_copies"
puts "Leaf gates: $leaf_gates, at most $largest_cluster flops each"

# Gate positions
# Each gate goes to the middle of what it drives, the slice gates at their slice's tap.
proc place_at_loads {gate} {
  set xs {}
  set ys {}
  set stack [list [[$gate findITerm GCLK] getNet]]
  while {[llength $stack]} {
    set stack [lassign $stack net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        lappend stack [[$inst findITerm GCLK] getNet]
      } else {
        lappend xs [center_x $inst]
        lappend ys [center_y $inst]
      }
    }
  }
  if {![llength $xs]} {
    error "[$gate getName] drives nothing"
  }
  set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
  set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && ![string match u_clock_reset.u_cfg_gate* [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {[$net getName] ne "clk_core" || [string match *group_gate* [$inst getName]]} {
      place_at_loads $inst
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match u_clock_reset.u_cfg_gate* [$inst getName]]} {
    place_at_loads $inst
  }
}

# Chains
# Chain k runs through slice k in a snake over bands of eight rows, from the south edge
# up. SDFH has only QN, so each stage inverts.
set band [expr {8 * 270}]
set test_en [$block findNet test_en]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set file [open $out/scan_chains.tsv w]
puts $file "chain\tgroup\tposition\tinstance"
for {set chain 0} {$chain < $slices} {incr chain} {
  set order {}
  foreach entry [lindex $members $chain] {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend order [list $inst $row $key]
  }
  set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]

  set previous [[port_bit scan_in $chain] getNet]
  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
    puts $file "$chain\t[expr {$chain % 4}]\t$position\t[$inst getName]"
    incr position
  }

  # The last stage drives the port through a buffer, since its QN net also has
  # functional loads.
  set port [port_bit scan_out $chain]
  set tie_net [$port getNet]
  $port disconnect
  set out_net [odb::dbNet_create $block "scan_out_chain$chain"]
  $port connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  set last [lindex $order end 0]
  $out_buffer setLocation [center_x $last] [center_y $last]
  $out_buffer setPlacementStatus PLACED
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
close $file

# Slice report
set file [open $out/scan_slices.txt w]
puts $file [format "%-6s %-6s %-10s %-10s %-8s %-6s" slice group x_from_um x_to_um flops sinks]
for {set slice 0} {$slice < $slices} {incr slice} {
  set entries [lindex $members $slice]
  puts $file [format "%-6d %-6d %-10.2f %-10.2f %-8d %-6d" $slice [expr {$slice % 4}] \
    [expr {[lindex $entries 0 1] / 1000.0}] [expr {[lindex $entries end 1] / 1000.0}] \
    [llength $entries] [llength [dict get $leaf_count $slice]]]
}
close $file

# Fences off
# The fences only steer global placement. The gate copies above join no group, so with
# the fences still in place the legalizer carried every copy out of its slice's fence
# to the nearest free rows, along the fences' north edges, and pushed the cells there
# further north. In run r16 that packed the rows just above slices 0 and 1 to 75-89%
# of their area and 24-30 pins per um2, where nine tenths of detailed routing's
# violations stood (design review F11). With the fences gone, each copy is legalized
# beside the loads it was put among.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Legalization
source $platform/setRC.tcl
detailed_placement
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $out/stitch.odb
