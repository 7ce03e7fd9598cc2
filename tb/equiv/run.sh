#!/bin/bash
# Equivalence proofs of the mutant survivors 28 and 93 on their own modules, beside one mutant of each module
# that changes an output and must be refuted.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${EQUIV_WORK:-$root/build/equiv}
limit=${EQUIV_TIMEOUT:-3600}
mkdir -p "$work"
cd "$root"

for tool in python3 yosys sby yosys-abc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "equiv: $tool not found" >&2
    exit 1
  fi
done

# mutant copy of a module: the module renamed and one expression changed, which must match exactly once
mutate() {
  local source=$1 name=$2 from=$3 to=$4 out=$5
  local count
  count=$(grep -cF -- "$from" "$source")
  if [ "$count" -ne 1 ]; then
    echo "equiv: '$from' found $count times in $source" >&2
    return 1
  fi
  FROM=$from TO=$to python3 -c '
import os, sys
text = open(sys.argv[1]).read().replace(os.environ["FROM"], os.environ["TO"], 1)
text = text.replace("module " + sys.argv[2] + "\n", "module " + sys.argv[2] + "_mutant\n", 1)
open(sys.argv[3], "w").write(text)' "$source" "$name" "$out"
}

# copy of the drain up to its assertions, with one assertion that the buffer_full of a mutant equals its own
lemma() {
  local expression=$1 out=$2
  EXPRESSION=$expression python3 -c '
import os, sys
text = open(sys.argv[1]).read()
head, marker, tail = text.partition("  // assertions\n")
if not marker or not tail.rstrip().endswith("endmodule"):
    sys.exit("no assertion section at the end of " + sys.argv[1])
head = head.replace("module pws_bank_drain\n", "module pws_bank_drain_lemma\n", 1)
lemma = "  always_comb begin\n    mutant_agrees: assert (buffer_full == (" + os.environ["EXPRESSION"] + "));\n  end\n\nendmodule\n"
open(sys.argv[2], "w").write(head + lemma)' rtl/pws_bank_drain.sv "$out"
}

# proof name, expected result (PASS or FAIL), miter script, with multiple clocks or not
prove() {
  local name=$1 expected=$2 script=$3 clocks=$4
  local dir=$work/$name
  rm -rf "$dir" "$dir.sby" "$dir.files"
  mkdir -p "$dir.files"
  if ! yosys -q -l "$dir.files/miter.log" -p "$script; write_rtlil $dir.files/miter.il" > /dev/null 2>&1; then
    echo "$name: FAIL, the miter was not built (see $dir.files/miter.log)"
    return 1
  fi
  cat > "$dir.sby" <<SBY
[options]
mode prove
multiclock $clocks

[engines]
abc pdr

[script]
read_rtlil miter.il
prep -top miter

[files]
$dir.files/miter.il
SBY
  local start=$(date +%s)
  timeout "$limit" sby -f "$dir.sby" > "$dir.files/sby.log" 2>&1
  local code=$?
  local seconds=$(( $(date +%s) - start ))
  local status
  status=$(cat "$dir/status" 2>/dev/null | awk '{print $1}')
  if [ $code -eq 124 ]; then
    status=TIMEOUT
  fi
  if [ "$status" = "$expected" ]; then
    echo "$name: $( [ "$expected" = PASS ] && echo "proved equivalent" || echo "refuted as expected"), $seconds s"
    return 0
  fi
  echo "$name: FAIL, result ${status:-none} where $expected was expected, $seconds s (see $dir.files/sby.log)"
  return 1
}

failed=0
pipe="read_slang rtl/pws_pkg.sv rtl/pws_bank_pipe.sv $work/pws_bank_pipe_mutant.sv tb/equiv/pipe_wraps.sv \
  --top pipe_gold --top pipe_gate --ignore-assertions; proc; \
  miter -equiv -flatten -make_assert pipe_gold pipe_gate miter; hierarchy -top miter; setundef -zero -init"
drain="read_slang rtl/pws_pkg.sv rtl/pws_clock_gate.sv tb/xprop/icg_model.sv $work/pws_bank_drain_lemma.sv \
  --top pws_bank_drain_lemma; proc; flatten; rename pws_bank_drain_lemma miter; setundef -zero -init"

# survivor 28: a join to way 1 writes the joining slot as the head
mutate rtl/pws_bank_pipe.sv pws_bank_pipe \
  "assign new_head[w] = current_valid[w] ? current_head[w] : s3_slot;" \
  "assign new_head[w] = (w == 1 ? 1'b0 : current_valid[w]) ? current_head[w] : s3_slot;" \
  "$work/pws_bank_pipe_mutant.sv" && prove survivor_28 PASS "$pipe" off || failed=1

# refuted: a join to way 1 counts the group as new
mutate rtl/pws_bank_pipe.sv pws_bank_pipe \
  "assign new_count[w] = current_valid[w] ? current_count[w] + 8'd1 : 8'd1;" \
  "assign new_count[w] = (w == 1 ? 1'b0 : current_valid[w]) ? current_count[w] + 8'd1 : 8'd1;" \
  "$work/pws_bank_pipe_mutant.sv" && prove count_reset FAIL "$pipe" off || failed=1

# survivor 93: the stage and a landing member no longer make the buffer full together. The mutant differs
# from the drain only in buffer_full, so it is equivalent if its expression has the drain's value in every state
# that the drain reaches.
lemma "buffer_valid[0] && buffer_valid[1] && (stage_valid || landing_valid)" "$work/pws_bank_drain_lemma.sv" \
  && prove survivor_93 PASS "$drain" on || failed=1

# refuted: a landing member no longer makes the buffer full beside two entries
lemma "(buffer_valid[0] && buffer_valid[1] && stage_valid) \
  || (stage_valid && landing_valid && (buffer_valid[0] || buffer_valid[1]))" "$work/pws_bank_drain_lemma.sv" \
  && prove buffer_landing FAIL "$drain" on || failed=1

exit $failed
