#!/usr/bin/env bash
# usage: model/run_models.sh [model.m ...]

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$(dirname "$here")/build/model}
threads=${MODEL_THREADS:-1}
limit=${MODEL_TIMEOUT:-300}
compiler=${CC:-cc}

if [ $# -eq 0 ]; then
  set -- "$here/pws_messages.m" "$here/pws_pipeline.m"
fi

if ! command -v rumur > /dev/null 2>&1; then
  echo "run_models: rumur not found, it is the Debian package rumur" >&2
  exit 2
fi
if ! command -v "$compiler" > /dev/null 2>&1; then
  echo "run_models: C compiler $compiler not found" >&2
  exit 2
fi
if ! command -v timeout > /dev/null 2>&1; then
  echo "run_models: timeout not found" >&2
  exit 2
fi
case $threads in
  1|2) ;;
  *) echo "run_models: MODEL_THREADS must be 1 or 2" >&2; exit 2 ;;
esac

mkdir -p "$out" || exit 2
failed=0

for model in "$@"; do
  name=$(basename "$model" .m)
  log=$out/$name.log

  if [ ! -f "$model" ]; then
    echo "$name: FAIL, no such model $model"
    failed=1
    continue
  fi

  if ! rumur --threads "$threads" --colour off --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1; then
    echo "$name: FAIL, rumur rejected the model (see $out/$name.rumur.log)"
    failed=1
    continue
  fi

  if ! "$compiler" -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "$name: FAIL, the verifier did not compile (see $out/$name.cc.log)"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))

  # the verifier exits non-zero on an invariant, assertion, liveness or deadlock error
  if [ $code -eq 124 ]; then
    echo "$name: FAIL, timed out after $limit s (see $log)"
    failed=1
    continue
  fi
  if [ $code -ne 0 ]; then
    reason=$(grep -m1 -A2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    if [ -z "$reason" ]; then
      reason=$(grep -m1 -A1 'liveness property' "$log" | sed 's/^[[:space:]]*//' | tr '\n' ' ')
    fi
    echo "$name: FAIL, exit code $code after $seconds s: ${reason:-no error line found} (see $log)"
    failed=1
    continue
  fi

  # a zero exit without the verdict and the state count is undecided
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1/p' "$log")
  if ! grep -q '^[[:space:]]*No error found\.' "$log" || [ -z "$states" ]; then
    echo "$name: FAIL, undecided run after $seconds s (see $log)"
    failed=1
    continue
  fi

  echo "$name: PASS, $states states in $seconds s"
done

exit $failed
