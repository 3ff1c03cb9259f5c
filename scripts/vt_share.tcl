# Cell count and area by threshold flavour, and the specification's SLVT limit of 25% of cells
set design $::env(VT_DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $design
  link_design copepod_tct
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count [dict create LVT 0 RVT 0 SLVT 0]
set area [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Macros, taps and physical-only fillers and decaps are not logic cells.
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} continue
  set vt [dict get {L LVT R RVT SL SLVT} $suffix]
  dict incr count $vt
  dict set area $vt [expr {[dict get $area $vt] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set total [tcl::mathop::+ {*}[dict values $count]]
puts [format "%-6s %8s %7s %10s" flavour cells share area_um2]
foreach vt {LVT RVT SLVT} {
  puts [format "%-6s %8d %6.1f%% %10.1f" $vt [dict get $count $vt] [expr {100.0 * [dict get $count $vt] / $total}] [dict get $area $vt]]
}
set slvt_share [expr {100.0 * [dict get $count SLVT] / $total}]
if {$slvt_share > 25.0} {
  puts [format "FAIL: SLVT is %.1f%% of cells, above 25%%" $slvt_share]
  exit 1
}
puts [format "SLVT is %.1f%% of cells, within 25%%" $slvt_share]
