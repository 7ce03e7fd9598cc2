#!/bin/bash
# Four-state run of pws: no control output may be unknown once reset has acted, and no reader of a bank's
# retry_top may take its power-up value where it decides anything.
# Icarus cannot read every SystemVerilog construct of the RTL, so Yosys elaborates it to plain Verilog first;
# its multiplexers carry X further than an RTL if statement would, which only makes the check stricter.
# Assertions are removed there, because Icarus reads only some of their forms.
set -euo pipefail

root=$(cd "${1:-$(dirname "$0")/../..}" && pwd)
work=${XPROP_WORK:-$root/build/xprop}
mkdir -p "$work"

for tool in python3 yosys iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "xprop: $tool not found" >&2
    exit 1
  fi
done

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
cd "$root"

yosys -q -l "$work/yosys.log" -p "read_slang $rtl tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv tb/xprop/icg_model.sv --top pws; proc; chformal -remove; opt_clean; write_verilog -noattr $work/pws_xprop_rtl.v"

iverilog -g2012 -o "$work/pws_xprop.vvp" -s pws_xprop_tb "$work/pws_xprop_rtl.v" tb/xprop/pws_xprop_tb.sv

vvp -n "$work/pws_xprop.vvp" | tee "$work/pws_xprop.log"

if ! grep -qx "XPROP PASS" "$work/pws_xprop.log" || grep -q "XPROP FAIL" "$work/pws_xprop.log"; then
  echo "xprop: failed, see $work/pws_xprop.log" >&2
  exit 1
fi
