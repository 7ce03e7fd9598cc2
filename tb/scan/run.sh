#!/bin/bash
# Scan shift of the block's netlist at 100 MHz through all 16 chains, with cell models taken from the kit's Liberty.
# Usage: tb/scan/run.sh [--break] [NETLIST]. --break cuts one chain in a copy of the netlist, which must fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SCAN_WORK:-$root/build/scan}
simulator=${SCAN_SIMULATOR:-verilator}
jobs=${SCAN_JOBS:-4}
netlist=${SCAN_NETLIST:-$root/build/flow/6_final.v}
cut=0
while [ $# -gt 0 ]; do
  case $1 in
    --break) cut=1 ;;
    -*) echo "scan: unknown option $1" >&2; exit 2 ;;
    *) netlist=$1 ;;
  esac
  shift
done

fail() {
  echo "scan: $*" >&2
  echo "SCAN FAIL"
  exit 1
}

start=$(date +%s)
mkdir -p "$work/lib"
cd "$root"

case $simulator in
  verilator) tools="python3 yosys verilator make" ;;
  icarus) tools="python3 yosys iverilog vvp" ;;
  *) fail "unknown simulator $simulator" ;;
esac
for tool in $tools; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "netlist $netlist not found"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

# cell models
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
read_libraries=""
for vt in LVT SLVT RVT; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    library=$(ls "$lib_dir"/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib* 2> /dev/null | head -n 1)
    [ -n "$library" ] || fail "no ${family} ${vt} library at the slow corner in $lib_dir"
    zcat -f "$library" > "$work/lib/${family}_${vt}.lib"
    read_libraries="$read_libraries read_liberty -ignore_miss_func $work/lib/${family}_${vt}.lib;"
  done
done
models="tb/scan/clock_gates.v tb/scan/physical_cells.v tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv"
yosys -q -l "$work/cells.log" -p "$read_libraries opt_clean; write_verilog -noattr $work/cells.v;
  read_verilog -lib tb/scan/clock_gates.v tb/scan/physical_cells.v;
  read_verilog -sv -lib tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv;
  write_json $work/ports.json" > /dev/null || fail "yosys could not read the libraries, see $work/cells.log"

# chains as connected
trace_ok=1
if [ $cut = 1 ]; then
  python3 tb/scan/chains.py trace "$netlist" "$work/ports.json" "$work/chains_intact.json" > /dev/null \
    || fail "could not trace $netlist"
  python3 tb/scan/chains.py break "$work/chains_intact.json" "$netlist" "$work/ports.json" "$work/broken.v" \
    || fail "could not cut a chain"
  netlist=$work/broken.v
fi
python3 tb/scan/chains.py trace "$netlist" "$work/ports.json" "$work/chains.json" | tee "$work/trace.log" \
  || fail "could not trace $netlist"
if grep -q FAIL "$work/trace.log"; then
  trace_ok=0
fi
cycles=$(python3 tb/scan/chains.py pattern "$work/chains.json" "$work/pattern.mem") || fail "no pattern"

# simulator build
case $simulator in
  verilator)
    # C++ at -O0 builds in a tenth of the time and still shifts a pattern in seconds
    verilator --binary --timing -j $jobs --build-jobs $jobs -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      --x-initial unique --top-module scan_tb -Mdir "$work/verilator" -o scan_sim \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      "$work/cells.v" $models "$netlist" tb/scan/scan_tb.sv > "$work/build.log" 2>&1 \
      || fail "verilator failed, see $work/build.log"
    ;;
  icarus)
    iverilog -g2012 -o "$work/scan_sim.vvp" -s scan_tb "$work/cells.v" $models "$netlist" tb/scan/scan_tb.sv \
      > "$work/build.log" 2>&1 || fail "iverilog failed, see $work/build.log"
    ;;
esac

# clk_axi 1 ns after clk, then with clk
status=$trace_ok
seed=1
for run in late:1000 aligned:0; do
  label=${run%%:*}
  delay=${run#*:}
  arguments="+pattern=$work/pattern.mem +dump=$work/dump_$label.txt +cycles=$cycles +axi_delay_ps=$delay"
  rm -f "$work/dump_$label.txt"
  case $simulator in
    verilator)
      "$work/verilator/scan_sim" $arguments +verilator+seed+$seed +verilator+rand+reset+2 > "$work/sim_$label.log" 2>&1 \
        || fail "simulation $label crashed, see $work/sim_$label.log"
      ;;
    icarus)
      vvp -n "$work/scan_sim.vvp" $arguments > "$work/sim_$label.log" 2>&1 \
        || fail "simulation $label crashed, see $work/sim_$label.log"
      ;;
  esac
  if grep -q "SCAN FAIL" "$work/sim_$label.log"; then
    fail "$(grep "SCAN FAIL" "$work/sim_$label.log")"
  fi
  [ -f "$work/dump_$label.txt" ] || fail "simulation $label wrote no dump"
  if ! python3 tb/scan/chains.py check "$work/chains.json" "$work/pattern.mem" "$work/dump_$label.txt" "$label"; then
    status=0
  fi
  seed=$((seed + 1))
done

echo "$cycles shift cycles per run, $simulator, $(( $(date +%s) - start )) s in all"
if [ $status = 1 ]; then
  echo "SCAN PASS"
else
  echo "SCAN FAIL"
  exit 1
fi
