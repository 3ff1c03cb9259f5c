# Stitched database with a west pin on the north edge and two flops swapped between chains
read_db $::env(SELFTEST_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# West pin on the north edge, over the middle of the block
set x [expr {round([$die dx] / 2.0 / $dbu / 0.048) * 0.048 + 0.012}]
set y [expr {[$die dy] / double($dbu) - 0.024}]
place_pin -pin_name $::env(SELFTEST_PIN) -layer M5 -location [list $x $y] -pin_size {0.024 0.048} -force_to_die_boundary

# Swapped flops
# Flop a takes the place of flop b in b's chain and the other way round. Each keeps
# its own slice gate, so each chain then holds a flop clocked by the other group.
set a [$block findInst $::env(SELFTEST_FLOP_A)]
set a_next [$block findInst $::env(SELFTEST_NEXT_A)]
set b [$block findInst $::env(SELFTEST_FLOP_B)]
set b_next [$block findInst $::env(SELFTEST_NEXT_B)]
foreach inst [list $a $a_next $b $b_next] {
  if {$inst eq "NULL"} {
    error "a flop of the chain table is not in $::env(SELFTEST_DB)"
  }
}
set a_in [[$a findITerm SI] getNet]
set a_out [[$a_next findITerm SI] getNet]
set b_in [[$b findITerm SI] getNet]
set b_out [[$b_next findITerm SI] getNet]
foreach {inst net} [list $a $b_in $a_next $b_out $b $a_in $b_next $a_out] {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
}

write_db $::env(SELFTEST_FAULT_DB)
