#!/bin/bash
set -u

project=$(cd "$(dirname "$0")/.." && pwd)
cd "$project"

view=${1:-}
case "$view" in
  rtl) ;;
  gates) netlist=${2:-${NETLIST:-build/aegaeon_dgs/results/asap7/aegaeon_dgs/base/1_2_yosys.v}} ;;
  *) echo "usage: $0 rtl | gates [NETLIST]" >&2; exit 2 ;;
esac

source_root=${SOURCE_ROOT:-$project}
out=${OUT:-build/aegaeon_dgs/xcheck}/$view
limit=${TIME_LIMIT:-300}
mkdir -p "$out"

fail() {
  echo "reset_xcheck $view: FAIL, $1"
  exit 1
}

# SOURCES
if [ "$view" = rtl ]; then
  files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$source_root") \
    || fail "design.json unreadable"
  sources="$files $source_root/rtl/mem/*.v tb/models/ICGx1_ASAP7_75t_L.v"
else
  [ -s "$netlist" ] || fail "no netlist $netlist"
  # The kit ships behavioural models for its RVT cells only. LVT and SLVT cells have the same
  # functions, so a copy of the netlist in the build folder names the RVT twin of each cell.
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v"
  models=$FLOW_HOME/platforms/asap7/verilog/stdcell
  sources="$out/netlist.v $(ls $models/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v) $project/rtl/mem/*.v"
fi

# COMPILE
start=$(date +%s)
# shellcheck disable=SC2086
timeout "$limit" iverilog -g2012 -o "$out/xcheck.vvp" -s reset_xcheck_tb tb/reset_xcheck_tb.sv $sources > "$out/compile.log" 2>&1
code=$?
# Icarus skips the cells' ifnone timing arcs, which hold no function.
problems=$(grep -E 'error:|error\(s\)|sorry:' "$out/compile.log" | grep -v 'sorry: ifnone with an edge-sensitive path')
if [ $code -ne 0 ] || [ -n "$problems" ]; then
  head -20 "$out/compile.log"
  fail "compile error (log $out/compile.log)"
fi

# SIMULATE
timeout "$limit" vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
code=$?
end=$(date +%s)
grep -E '^(reset|idle|burst|ring|checked|XCHECK)' "$out/sim.log"
if [ $code -eq 124 ]; then
  fail "time-out after $limit s"
fi
if [ $code -ne 0 ] || grep -q 'XCHECK FAIL' "$out/sim.log" || [ "$(tail -2 "$out/sim.log" | grep -c '^XCHECK PASS')" -ne 1 ]; then
  fail "unknown outputs or no verdict (log $out/sim.log)"
fi
echo "reset_xcheck $view: PASS in $((end - start)) s"
