# Stitched database in which one output's flop is never reset
read_db $::env(SELFTEST_DB)
set block [ord::get_db_block]
set port $::env(SELFTEST_PORT)

# Flop behind the port's buffers and inverters
set net [[$block findBTerm $port] getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "$port has no driver"
  }
  set flop [$driver getInst]
  set master [[$flop getMaster] getName]
  if {![regexp {^(BUF|INV)} $master]} break
  set net [[$flop findITerm A] getNet]
}
if {[$flop findITerm D] eq "NULL" || [$flop findITerm QN] eq "NULL"} {
  error "$port is driven by [$flop getName], a $master, not a flop"
}

# Hold loop
# An inverter from QN back to D keeps the flop at its power-up state, as if the RTL had
# left its reset out.
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] selftest_hold_inverter]
set hold [odb::dbNet_create $block selftest_hold]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $hold
[$inverter findITerm Y] connect $hold
[$inverter findITerm A] connect [[$flop findITerm QN] getNet]
puts "$port: [$flop getName] holds its power-up state"

write_db $::env(SELFTEST_FAULT_DB)
