#!/bin/bash
# targets that sign-off does not measure, one line per check
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/flow

export FLOW_DIR=$root/flow
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export START_NETLIST=${START_NETLIST:-$build/orfs/results/asap7/pws/base/1_2_yosys.v}
export FLOORPLAN_DB=${FLOORPLAN_DB:-$build/floorplan.odb}
export FINAL_DB=${FINAL_DB:-$build/6_final.odb}
export FUNC_SDC=${FUNC_SDC:-$root/flow/constraints/func.sdc}
export SHIFT_SDC=${SHIFT_SDC:-$root/flow/constraints/shift.sdc}

# extracted parasitics once the flow has written them, else the timing checks estimate them from placement
if [ -z "${SLOW_SPEF+set}${FAST_SPEF+set}" ] && [ -e $build/6_final_slow.spef -o -e $build/6_final_fast.spef ]; then
  export SLOW_SPEF=$build/6_final_slow.spef
  export FAST_SPEF=$build/6_final_fast.spef
fi

logs=${CHECK_LOGS:-$root/build/checks}
threads=${THREADS:-3}
time_limit=${CHECK_TIME_LIMIT:-3600}
mkdir -p $logs
passed=0
failed=0
not_needed=0

check() {
  local name=$1
  local script=$2
  shift 2
  if [ -n "$selected" ] && [[ " $selected " != *" $name "* ]]; then
    return
  fi
  local log=$logs/$name.log
  env "$@" timeout $time_limit openroad -no_init -threads $threads -exit $FLOW_DIR/checks/$script > $log 2>&1
  local status=$?
  local verdict=$(grep -E '^(pass|fail|not needed):' $log | tail -n 1)
  if [ $status -eq 124 ]; then
    verdict="fail: timed out after $time_limit s"
  elif [ -z "$verdict" ]; then
    verdict="fail: no verdict, exit status $status"
  elif [ $status -ne 0 ] && [[ $verdict != fail:* ]]; then
    verdict="fail: exit status $status after \"$verdict\""
  fi
  case $verdict in
    pass:*) passed=$((passed + 1)) ;;
    not\ needed:*) not_needed=$((not_needed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  printf '%-18s %s\n' $name "$verdict"
}

# names on the command line run alone
selected="$*"
check reserved_tracks reserved_tracks.tcl
check slvt_share slvt_share.tcl
check utilization utilization.tcl
check clock_insertion clock_insertion.tcl
check clock_slew_func clock_slew.tcl MODE_SDC=$FUNC_SDC
check clock_slew_shift clock_slew.tcl MODE_SDC=$SHIFT_SDC

echo "$passed passed, $failed failed, $not_needed not needed (logs in $logs)"
[ $failed -eq 0 ] && [ $((passed + not_needed)) -gt 0 ]
