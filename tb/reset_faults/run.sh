#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd -P)
faults=$root/tb/reset_faults/faults.py
limit=${RESET_FAULTS_TIMEOUT:-300}
start=$(date +%s)

work=""
keep=1

# A failure ahead of the build leaves nothing to read, so a temporary folder is removed then.
fail() {
  echo "reset-faults: $*" >&2
  if [ -n "$work" ] && [ $keep -eq 0 ] && [ ! -e "$work/logs/build.log" ]; then
    rm -rf "$work"
  fi
  echo "RESET FAULTS FAIL"
  exit 1
}

for tool in python3 verilator make timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# scratch folder, never inside the repository
if [ -n "${RESET_FAULTS_WORK:-}" ]; then
  work=$(realpath -m "$RESET_FAULTS_WORK")
else
  work=$(mktemp -d -t reset_faults.XXXXXX) || fail "cannot create a temporary folder"
  work=$(realpath "$work")
  keep=0
fi
case "$work/" in
  "$root"/*) fail "$work lies inside the repository" ;;
esac
mkdir -p "$work" || fail "cannot create $work"
echo "sources: $(git -C "$root" describe --always --dirty 2> /dev/null || echo 'not a git checkout'), work: $work"
verilator --version || fail "verilator does not start"

# copy with the fault hooks
source=$work/source
rm -rf "$source" "$work/bench" "$work/logs"
mkdir -p "$source" "$work/logs"
cp -r "$root/rtl" "$root/tb" "$root/design.json" "$source"/ || fail "cannot copy the sources to $source"
python3 "$faults" plant "$source" || fail "fault hooks not planted"
python3 "$faults" cases "$@" > "$work/cases.txt" || fail "no list of cases"
[ -s "$work/cases.txt" ] || fail "no fault to run"

# bench build
files=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' \
  "$source/design.json") || fail "cannot read the file list of design.json"
models="tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv tb/xprop/icg_model.sv"
cd "$source"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench --top-module pws_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
  -I"$source/tb" -I"$source/rtl" -I"$source" --Mdir "$work/bench" $models $files --build -j 2 \
  > "$work/logs/build.log" 2>&1 || { tail -n 30 "$work/logs/build.log" >&2; fail "bench build failed, see $work/logs/build.log"; }
[ -x "$work/bench/bench" ] || fail "no bench in $work/bench"
echo "bench built in $(( $(date +%s) - start )) s"

passed=0
failed=0

# one run of the bench, expected to pass or to fail with at least one ERROR line
run_case() {
  local fault=$1 run=$2 expect=$3
  local label="${fault:-clean} $run"
  local log=$work/logs/${fault:-clean}_$run.log
  local arguments
  arguments=$(python3 "$faults" plusargs "$source/design.json" "$run") || {
    echo "FAIL  $label: no plusargs"
    failed=$((failed + 1))
    return
  }

  local begin=$(date +%s)
  timeout "$limit" "$work/bench/bench" $arguments ${fault:+"+$fault"} < /dev/null > "$log" 2>&1
  local code=$?
  local seconds=$(( $(date +%s) - begin ))

  local verdicts errors first outcome
  verdicts=$(grep -c '^BENCH \(PASS\|FAIL\)' "$log")
  errors=$(grep -c '^ERROR ' "$log")
  first=$(grep -m 1 '^ERROR ' "$log" | sed 's/^ERROR //')
  if [ $code -eq 124 ]; then
    outcome="timed out after $limit s"
  elif [ $code -ne 0 ]; then
    outcome="bench exited with code $code"
  elif [ "$verdicts" -ne 1 ]; then
    outcome="$verdicts verdict lines"
  elif grep -qx 'BENCH PASS' "$log" && [ "$errors" -eq 0 ] && grep -q "^run $run: " "$log"; then
    outcome=pass
  elif grep -q '^BENCH FAIL' "$log" && [ "$errors" -gt 0 ]; then
    outcome=fail
  else
    outcome="verdict and ERROR lines disagree"
  fi

  local result=FAIL text
  case $outcome/$expect in
    pass/pass)
      result=PASS
      text=$([ -z "$fault" ] && echo "BENCH PASS" || echo "not caught, as listed") ;;
    fail/fail)
      result=PASS
      text="caught, $errors errors, first: $first" ;;
    pass/fail)
      text="not caught, BENCH PASS" ;;
    fail/pass)
      text="$([ -z "$fault" ] && echo "BENCH FAIL" || echo "caught where the list expects a pass"), $errors errors, first: $first" ;;
    *)
      text="$outcome, see $log" ;;
  esac
  echo "$result  $label: $text ($seconds s)"
  if [ $result = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# clean bench, every hook off
for run in reset_core reset_axi; do
  run_case "" $run pass
done
[ $failed -eq 0 ] || fail "the bench fails without a fault, see $work/logs"

while read -r fault run expect _; do
  run_case "$fault" "$run" "$expect"
done < "$work/cases.txt"

echo "reset faults: $((passed + failed)) runs in $(( $(date +%s) - start )) s"
if [ $failed -eq 0 ] && [ $keep -eq 0 ]; then
  rm -rf "$work"
elif [ $failed -ne 0 ]; then
  echo "logs in $work/logs"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
