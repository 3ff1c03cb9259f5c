#!/bin/sh
# One ECO session of flow/eco.tcl, and at most three fresh route-only sessions after it
# when its detailed route stops with DRT-1231 (exit status 3; see flow/eco.tcl).
# Usage: flow/eco_run.sh LOG_BASE  (ECO_SCOPE, ECO_CORNERS, ECO_IN, ECO_OUT and
# ECO_SETUP come from the environment; OPENROAD names the command)
set -u
base=$1
retry=$base.retry.odb
attempt=0
ECO_ROUTE_ONLY=0
export ECO_ROUTE_ONLY
ECO_RETRY=$retry
export ECO_RETRY
while :; do
  log=$base$attempt.log
  [ $attempt = 0 ] && log=$base.log
  $OPENROAD flow/eco.tcl > "$log" 2>&1
  rc=$?
  [ $rc = 0 ] && exit 0
  if [ $rc != 3 ] || [ $attempt -ge 3 ]; then
    tail -20 "$log"
    echo "eco_run: $base failed with status $rc after $attempt fresh sessions" >&2
    exit 1
  fi
  attempt=$((attempt + 1))
  echo "eco_run: DRT-1231, fresh route-only session $attempt on $retry"
  ECO_IN=$retry
  export ECO_IN
  ECO_ROUTE_ONLY=1
done
