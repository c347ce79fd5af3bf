#!/bin/bash
# =============================================================================
# route_retry.sh : a route session, again when a pin has no access point
# =============================================================================

# Usage: route_retry.sh LOG COMMAND...
#
# Runs COMMAND with its output in LOG. An ECO's detailed route on a routed
# database can stop with DRT-1231 (a pin without an access point) on a net
# that the ECO did not touch: Clean build 1's second hold round stopped so
# on the SI pin of a reorder table register. The session is then run again
# with that pin's instance named in RETRY_INSTS (one a line), whose nets the
# route scripts strip and route again with the others (detours.tcl,
# retry_nets), up to three times. Any other failure ends the target.

set -uo pipefail
log=$1
shift
instances=""
for attempt in 1 2 3 4; do
  if RETRY_INSTS="$instances" "$@" > "$log" 2>&1; then
    exit 0
  fi
  pin=$(sed -nE 's/^\[ERROR DRT-1231\] Pin (.*) does not have access point.*$/\1/p' "$log" | head -1)
  if [[ -z $pin || $attempt -eq 4 ]]; then
    tail -20 "$log"
    exit 1
  fi
  cp "$log" "$log.$attempt"
  instances+="${instances:+$'\n'}${pin%/*}"
  echo "route_retry: $pin has no access point; the nets of its instance are routed again (session $((attempt + 1)), first log in $log.$attempt)"
done
