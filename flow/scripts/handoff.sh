#!/bin/bash
set -euo pipefail

GDS=${GDS:-${DB%.odb}.gds}
: "${DB:?}" "${GDS:?}" "${HANDOFF:?}" "${FLOW_DIR:?}" "${PLATFORM_DIR:?}"
threads=${THREADS:-3}
logs=${LOGS:-$HANDOFF}
root=$(cd "$FLOW_DIR/.." && pwd)
export PIN_ORDER=${PIN_ORDER:-$root/doc/pws_pins.txt}
mkdir -p "$HANDOFF" "$logs"
rm -f "$HANDOFF"/pws*.{gds,lef,v,lib,spef,sdc,txt} "$HANDOFF"/timing_*.rpt

# A session of the full block takes a few GB, and the detailed router can take nearly all of the machine, so a
# session is not started without that much memory to spare. Beside the two sign-off runs of make signoff the memory
# comes and goes, so a session waits for it, up to MEMORY_WAIT_S seconds, and fails when it does not come.
min_available_gb=${MIN_AVAILABLE_GB:-12}
memory_wait_s=${MEMORY_WAIT_S:-3600}

run() {
  local name=$1
  shift
  local available waited=0
  while :; do
    available=$(awk '/^MemAvailable:/ {print int($2 / 1048576)}' /proc/meminfo)
    [ "$available" -ge "$min_available_gb" ] && break
    if [ "$waited" -ge "$memory_wait_s" ]; then
      echo "handoff $name not started: $available GB of memory available after $waited s, $min_available_gb GB needed"
      exit 1
    fi
    sleep 30
    waited=$((waited + 30))
  done
  if [ "$waited" -gt 0 ]; then
    echo "handoff $name waited $waited s for $min_available_gb GB of memory"
  fi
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
cp "$GDS" "$HANDOFF/pws.gds"

# the constraints are resolved against the parasitics of the two timing views, so those run first
for view in ${VIEWS:-layout slow fast func shift}; do
  run "$view" env VIEW="$view" openroad -no_init -threads "$threads" -exit "$FLOW_DIR/scripts/handoff_views.tcl"
done

# A subset of the views (VIEWS) is written for a comparison or for its parasitics, and is not read back.
if [ -n "${VIEWS:-}" ]; then
  echo "handoff read-back not run: only the views $VIEWS were written"
  exit 0
fi

# read-back
views="pws.gds pws.lef pws_pins.txt pws.v pws_pg.v pws_slow.lib pws_fast.lib pws_slow.spef pws_fast.spef"
views="$views pws_func.sdc pws_shift.sdc timing_func.rpt timing_shift.rpt"
missing=0
for view in $views; do
  if [ ! -s "$HANDOFF/$view" ]; then
    echo "FAIL: $HANDOFF/$view is missing or empty"
    missing=$((missing + 1))
  fi
done
if [ $missing -ne 0 ]; then
  echo "handoff read-back not started: $missing views missing or empty"
  exit 1
fi

run check_gds "${PYTHON_EXE:-python3}" "$FLOW_DIR/scripts/handoff_gds.py" "$HANDOFF"
run check_top openroad -no_init -threads "$threads" -exit "$FLOW_DIR/scripts/handoff_top.tcl"
run check_pg openroad -no_init -threads "$threads" -exit "$FLOW_DIR/scripts/handoff_pg.tcl"
for mode in func shift; do
  run "check_$mode" env MODE="$mode" sta -no_init -threads "$threads" -exit "$FLOW_DIR/scripts/handoff_check.tcl"
done
