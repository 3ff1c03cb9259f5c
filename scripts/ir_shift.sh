#!/bin/bash
# Static IR drop over the worst scan shift cycle
set -u -o pipefail
cd "$(dirname "$0")/.."

export IR_DB=${IR_DB:-build/flow/final.odb}
export IR_VCD=${IR_VCD:-build/scan/shift_window.vcd}
export IR_WINDOW=${IR_WINDOW:-build/scan/shift_window.txt}
export IR_SOURCES=${IR_SOURCES:-${FLOW_OUT:-build/flow}/ir_sources.toml}
export IR_CORNER=${IR_CORNER:-TT}
export IR_LIMIT=${IR_LIMIT:-3.0}
export FLOW_OUT=${IR_OUT:-build/ir_shift}
export FLOW_THREADS=${FLOW_THREADS:-2}

fail() {
  echo "$1"
  echo "IRSHIFT FAIL"
  exit 1
}

for input in "$IR_DB" "$IR_VCD" "$IR_WINDOW" "$IR_SOURCES"; do
  [ -f "$input" ] || fail "missing input: $input"
done
mkdir -p "$FLOW_OUT"
case $IR_CORNER in
  TT | SS | FF) ;;
  *) fail "IR_CORNER must be TT, SS or FF" ;;
esac
rm -f "$FLOW_OUT"/cycle_*.vcd "$FLOW_OUT"/*.vsrc "$FLOW_OUT"/*.voltage.csv "$FLOW_OUT"/annotation.rpt

openroad -no_init -no_splash -exit flow/ir_shift.tcl > "$FLOW_OUT/ir_shift.log" 2>&1
status=$?
grep -E "^(Instances whose|Shift window|VCD nets|Core cycles|cycle |Worst|Cells at|Pins with|Power on|VDD|VSS|IRSHIFT| +[0-9]+ )|ERROR|Error" "$FLOW_OUT/ir_shift.log"
[ $status = 0 ] || fail "OpenROAD stopped with status $status (see $FLOW_OUT/ir_shift.log)"
result=$(grep -E '^IRSHIFT (PASS|FAIL)' "$FLOW_OUT/ir_shift.log" | tail -1)
[ -n "$result" ] || fail "the run ended without a result"
[[ $result == "IRSHIFT PASS"* ]]
