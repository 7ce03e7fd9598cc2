#!/bin/bash
# Every check on a planted bad input, then without its inputs. Each run must fail; exit status 1 if one passes.
set -o pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
checks=$root/flow/checks
bad=${BAD_DIR:-$root/build/checks/bad}
source_db=${SOURCE_DB:-$root/build/flow/6_final.odb}
tree_db=${TREE_DB:-$source_db}
source_netlist=${START_NETLIST:-$root/build/flow/orfs/results/asap7/pws/base/1_2_yosys.v}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p $bad
caught=0
missed=0

plant() {
  local script=$1
  shift
  if ! env "$@" openroad -no_init -threads ${THREADS:-3} -exit $checks/bad/$script > $bad/${script%.tcl}.log 2>&1; then
    echo "cannot plant with $script, see $bad/${script%.tcl}.log"
    exit 1
  fi
}

expect_failure() {
  local label=$1
  shift
  echo "$label"
  if env CHECK_LOGS=$bad/logs FINAL_DB=${final_db:-$source_db} "$@" $checks/run.sh $names | sed 's/^/  /'; then
    echo "  missed: every check above passed"
    missed=$((missed + 1))
  else
    caught=$((caught + 1))
  fi
}

# flow stages that must stop with the given message
stage() {
  local script=$1
  shift
  env FLOW_DIR=$root/flow "$@" openroad -no_init -threads ${THREADS:-3} -exit $checks/bad/$script \
    > $bad/${script%.tcl}.log 2>&1
}

stopped_with() {
  local label=$1 status=$2 log=$3 message=$4
  echo "$label"
  if [ $status -eq 0 ]; then
    echo "  missed: the stage ran through"
    missed=$((missed + 1))
  elif grep -qE "$message" $log; then
    grep -E "$message" $log | sed 's/^/  /'
    caught=$((caught + 1))
  else
    echo "  missed: the stage stopped on another error, see $log"
    missed=$((missed + 1))
  fi
}

stage_errors() {
  stage slew_report_format.tcl
  stopped_with "slew report with units after its figures" $? $bad/slew_report_format.log \
    'read [0-9]+ pins over the slew limit from the report, and the count is [0-9]+'
  stage unclocked_design.tcl
  stopped_with "path search on a design without clocks" $? $bad/unclocked_design.log \
    'no timed path at the slow corner'
  stage buffer_removal.tcl
  stopped_with "buffer removal that takes every buffer" $? $bad/buffer_removal.log \
    'remove_buffers took [0-9]+ buffers for [0-9]+ with a single load'
  stage broken_scan_chain.tcl SOURCE_DB=$tree_db SDC=$root/flow/constraints/flow.sdc
  local status=$?
  local cut=$(sed -n 's/^scan input of .* cut from net //p' $bad/broken_scan_chain.log | sed 's/[][\.*^$+?(){}|]/\\&/g')
  stopped_with "scan chain cut between two flops" $status $bad/broken_scan_chain.log \
    "scan chain breaks at net ${cut:-(no net cut)}\$"
}

# the stage errors alone, which need only the tree database
if [ -n "${STAGE_ERRORS_ONLY:-}" ]; then
  stage_errors
  echo "$caught bad inputs caught, $missed missed"
  [ $missed -eq 0 ]
  exit
fi

# planted inputs
plant reserved_track_shapes.tcl SOURCE_DB=$source_db OUTPUT_DB=$bad/reserved.odb
plant slvt_swap.tcl SOURCE_DB=$source_db OUTPUT_DB=$bad/slvt.odb
plant short_netlist.tcl SOURCE_NETLIST=$source_netlist OUTPUT_NETLIST=$bad/short.v
plant late_clock_axi.tcl SOURCE_DB=$tree_db OUTPUT_DB=$bad/late_clock_axi.odb

names=reserved_tracks final_db=$bad/reserved.odb expect_failure "M7 shapes on reserved tracks"
names=slvt_share final_db=$bad/slvt.odb expect_failure "half the LVT cells swapped to SLVT"
names=utilization expect_failure "netlist short of a tenth of its cells" START_NETLIST=$bad/short.v
names=clock_insertion final_db=$bad/late_clock_axi.odb expect_failure "clk_axi tree four buffers late"
names=clock_slew_func final_db=$tree_db expect_failure "clock-path slew limit of 10 ps" \
  FUNC_SDC=$checks/bad/clock_slew.sdc

# missing inputs
names="reserved_tracks slvt_share utilization clock_insertion" \
  expect_failure "no database" FINAL_DB=$bad/missing.odb
names="utilization" expect_failure "no netlist" START_NETLIST=$bad/missing.v
names="utilization" expect_failure "no floorplan" FLOORPLAN_DB=$bad/missing.odb
names="clock_insertion clock_slew_func" final_db=$tree_db expect_failure "no SDC" FUNC_SDC=$bad/missing.sdc
names="clock_insertion" final_db=$tree_db expect_failure "no SPEF" SLOW_SPEF=$bad/missing.spef FAST_SPEF=$bad/missing.spef

# the floorplan check of CI on a placed database with broken reserved tracks, where each failure must name them
placed_db=${PLACED_DB:-$root/build/flow/global_place.odb}
start_db=${START_DB:-$root/build/flow/floorplan.odb}
plant reserved_track_floorplan.tcl SOURCE_DB=$placed_db OUTPUT_DB=$bad/reserved_placed.odb
echo "reserved M7 tracks on the grid, unobstructed and used, in the placed database"
FLOW_DIR=$root/flow START_DB=$start_db PLACED_DB=$bad/reserved_placed.odb \
  openroad -no_init -threads ${THREADS:-3} -exit $root/flow/check_floorplan.tcl > $bad/floorplan.log 2>&1
status=$?
grep -E '^FAIL|failed$' $bad/floorplan.log | sed 's/^/  /'
if [ $status -eq 0 ] || ! grep -q '^FAIL' $bad/floorplan.log || grep '^FAIL' $bad/floorplan.log | grep -qv reserved; then
  echo "  missed: the floorplan check passed, or failed on something other than the reserved tracks"
  missed=$((missed + 1))
else
  caught=$((caught + 1))
fi

# the power split on an instance table cut off inside a line
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_a\tINVx2_ASAP7_75t_R\t1e-06\t2e-06\t8e-09\t3.008e-06\nu_b\tINVx2_ASAP7_75t_L\t1e-06' \
  > $bad/power_truncated.tsv
echo "power table cut off inside a line"
if python3 $checks/power_split.py $bad/power_truncated.tsv > $bad/power_split.log 2>&1; then
  echo "  missed: the power split read it"
  missed=$((missed + 1))
else
  sed 's/^/  /' $bad/power_split.log
  caught=$((caught + 1))
fi

# the abstract comparison on a pin moved by 8 nm and on an implant obstruction short of the die
lef() {
  printf 'MACRO pws\n  SIZE 10 BY 8 ;\n  PIN a\n    PORT\n      LAYER M4 ;\n        RECT  %s 1 0.1 1.2 ;\n    END\n  END a\n' "$1"
  printf '  OBS\n    LAYER LVTN ;\n     RECT  0 0 10 8 ;\n    LAYER %s ;\n     RECT  0 0 %s 8 ;\n  END\nEND pws\n' "$2" "$3"
}
lef 0 M4 10 > $bad/abstract_old.lef
lef 0.008 M4 10 > $bad/abstract_moved_pin.lef
lef 0 RVTN 9 > $bad/abstract_short_implant.lef
for planted in moved_pin short_implant; do
  echo "abstract with a $planted"
  if python3 $checks/lef_compare.py $bad/abstract_old.lef $bad/abstract_$planted.lef > $bad/lef_compare_$planted.log 2>&1; then
    echo "  missed: the comparison passed"
    missed=$((missed + 1))
  else
    grep '^FAIL' $bad/lef_compare_$planted.log | sed 's/^/  /'
    caught=$((caught + 1))
  fi
done

# slew report, path search and scan chains of the flow stages
stage_errors

echo "$caught bad inputs caught, $missed missed"
[ $missed -eq 0 ]
