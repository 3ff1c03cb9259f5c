# Stitched database with one chain cut short
# The flop at the cut takes its scan input from the first flop's input net, so the
# chain skips every flop before it while the chain table still lists them.
read_db $::env(SELFTEST_DB)
set block [ord::get_db_block]

set first [$block findInst $::env(SELFTEST_FIRST)]
set cut [$block findInst $::env(SELFTEST_CUT)]
if {$first eq "NULL" || $cut eq "NULL"} {
  error "a flop of the chain table is not in $::env(SELFTEST_DB)"
}
set si [$cut findITerm SI]
$si disconnect
$si connect [[$first findITerm SI] getNet]

write_db $::env(SELFTEST_FAULT_DB)
