#!/bin/bash
set -euo pipefail

: "${DB:?}" "${HANDOFF:?}" "${REPORTS:?}" "${FLOW_DIR:?}" "${PLATFORM_DIR:?}"
threads=${THREADS:-3}
logs=${LOGS:-$HANDOFF}
mkdir -p "$HANDOFF" "$logs"
rm -f "$HANDOFF"/pws*.{lef,v,lib,spef,sdc} "$HANDOFF"/timing_*.rpt "$HANDOFF"/pins.rpt

cp "$REPORTS/pins.rpt" "$HANDOFF/pins.rpt"

run() {
  local name=$1
  shift
  local start=$SECONDS
  if ! "$@" > "$logs/handoff_$name.log" 2>&1; then
    grep -E '^FAIL' "$logs/handoff_$name.log" || tail -n 20 "$logs/handoff_$name.log"
    echo "handoff $name failed, see $logs/handoff_$name.log"
    exit 1
  fi
  grep -E '^note' "$logs/handoff_$name.log" | cut -c 1-200 || true
  echo "handoff $name: $((SECONDS - start)) s"
}

# views
# the constraints are resolved against the parasitics of the two timing views, so those run first
for view in layout slow fast func shift; do
  run "$view" env VIEW="$view" openroad -no_init -threads "$threads" -exit "$FLOW_DIR/scripts/handoff_views.tcl"
done

# read-back
for mode in func shift; do
  run "check_$mode" env MODE="$mode" sta -no_init -threads "$threads" -exit "$FLOW_DIR/scripts/handoff_check.tcl"
done
