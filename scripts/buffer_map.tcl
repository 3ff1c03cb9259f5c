# Where the instances of one name prefix stand: counts in bins over the core
# Usage: DB=build/flow/global.odb [MAP_PREFIX=place] [MAP_BIN_X=10] [MAP_BIN_Y=2]
#   openroad -no_init -no_splash -exit scripts/buffer_map.tcl
# Prints the number of instances whose names start with MAP_PREFIX (the buffers that
# the repair of global placement inserts are named place1, place2 ...), then a map of
# their centres in bins of MAP_BIN_X by MAP_BIN_Y um, north at the top, '.' for none,
# then the fence regions that the database holds with how many of them lie inside.
# A database without such instances stops it with an error. Used for design review F11.
read_db $::env(DB)
set prefix [expr {[info exists ::env(MAP_PREFIX)] ? $::env(MAP_PREFIX) : "place"}]
set bin_x [expr {[info exists ::env(MAP_BIN_X)] ? double($::env(MAP_BIN_X)) : 10.0}]
set bin_y [expr {[info exists ::env(MAP_BIN_Y)] ? double($::env(MAP_BIN_Y)) : 2.0}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / $dbu / $bin_x))}]
set rows [expr {int(ceil([$die yMax] / $dbu / $bin_y))}]
set total 0
set centres {}
foreach inst [$block getInsts] {
  if {![string match "${prefix}*" [$inst getName]] || ![regexp "^${prefix}\[0-9\]+\$" [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend centres [list $x $y]
  set key [expr {int($x / $bin_x)}],[expr {int($y / $bin_y)}]
  if {![info exists count($key)]} {
    set count($key) 0
  }
  incr count($key)
  incr total
}
if {$total == 0} {
  error "no instance named ${prefix}<number> in $::env(DB)"
}
puts "$::env(DB): $total instances named ${prefix}<number>, bins of $bin_x x $bin_y um"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%6.1f " [expr {$row * $bin_y}]]
  for {set column 0} {$column < $columns} {incr column} {
    append line [format "%4s" [expr {[info exists count($column,$row)] ? $count($column,$row) : "."}]]
  }
  puts $line
}
set line "       "
for {set column 0} {$column < $columns} {incr column} {
  append line [format "%4d" [expr {int($column * $bin_x)}]]
}
puts $line
foreach region [$block getRegions] {
  set inside 0
  foreach box [$region getBoundaries] {
    set x0 [expr {[$box xMin] / $dbu}]; set y0 [expr {[$box yMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]; set y1 [expr {[$box yMax] / $dbu}]
    foreach centre $centres {
      lassign $centre x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        incr inside
      }
    }
  }
  puts [format "fence %-7s %5d inside" [$region getName] $inside]
}
