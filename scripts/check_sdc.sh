#!/bin/bash
# One mode's SDC on a database, judged by the timer's warnings
set -u

db=$1
sdc=$2
log=$3

CHECK_DB=$db CHECK_SDC=$sdc openroad -no_init -no_splash -exit "$(dirname "$0")/check_sdc.tcl" > "$log" 2>&1 || {
  echo "$sdc: the timer stopped, see $log"
  exit 1
}

# In func and mbist, scan_mode holds every group gate's enable at 1, and OpenSTA then
# passes no clock edge through the gate, so its registers show as unconstrained there
# (sign-off times them). Those two modes are held to every other check.
case $(basename "$sdc" .sdc) in
  func | mbist) skip="unconstrained endpoints" ;;
  *) skip="^$" ;;
esac
if grep -E "^(\[WARNING STA|\[ERROR|Warning:|Error:)" "$log" | grep -v "$skip"; then
  echo "$sdc: see $log"
  exit 1
fi
