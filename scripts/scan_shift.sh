#!/usr/bin/env bash
set -uo pipefail

usage="usage: scripts/scan_shift.sh DATABASE.odb SCAN_CHAINS.txt WORK_DIR"
database=${1:-${SCAN_ODB:-}}
report=${2:-${SCAN_CHAINS:-}}
work=${3:-${SCAN_WORK:-}}
simulator=${SCAN_SIM:-verilator}
cpus=${SCAN_CPUS:-12-14}
compile_limit=${SCAN_COMPILE_TIMEOUT:-900}
run_limit=${SCAN_RUN_TIMEOUT:-1800}

project=$(cd "$(dirname "$0")/.." && pwd)
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
pin="taskset -c $cpus"

fail() {
  echo "scan-shift: $*" >&2
  echo "scan-shift: 0 passed, 16 failed"
  exit 1
}

# INPUTS
[ -n "$database" ] && [ -n "$report" ] && [ -n "$work" ] || fail "$usage"
[ -f "$database" ] || fail "no database $database"
[ -f "$report" ] || fail "no chain report $report"
case $simulator in
  icarus|verilator) ;;
  *) fail "SCAN_SIM must be icarus or verilator, not $simulator" ;;
esac
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/reported.txt "$work"/traced.txt "$work"/expect.txt "$work"/sim.log "$work"/result.txt

# CHAIN REPORT
# A header "chain N LENGTH CLOCK" is followed by exactly LENGTH flop names.
awk -v out="$work/reported.txt" '
  function close_chain() {
    if (chain != "" && count != length_of[chain]) {
      printf "chain %s lists %d flops, header says %d\n", chain, count, length_of[chain]; bad = 1
    }
  }
  /^chain [0-9]+ [0-9]+ (clk_pix|clk_ring)$/ {
    close_chain()
    chain = $2; count = 0
    if (chain in length_of) { printf "chain %s listed twice\n", chain; bad = 1 }
    length_of[chain] = $3; clock_of[chain] = $4; chains++
    next
  }
  /^  [^ ]+$/ && chain != "" { count++; next }
  { printf "unparsed line %d: %s\n", NR, $0; bad = 1 }
  END {
    close_chain()
    for (k = 0; k < 16; k++) {
      if (!(k in length_of)) { printf "chain %d missing\n", k; bad = 1; continue }
      expected_clock = k == 15 ? "clk_ring" : "clk_pix"
      if (clock_of[k] != expected_clock) { printf "chain %d on %s, not %s\n", k, clock_of[k], expected_clock; bad = 1 }
      print k, length_of[k] > out
    }
    if (chains != 16) { printf "%d chains in the report, not 16\n", chains; bad = 1 }
    exit bad
  }' "$report" || fail "chain report $report is not usable"

# NETLIST, TRACE AND FLOP MODELS
begin=$(date +%s)
ODB=$database WORK=$work timeout 900 $pin openroad -no_splash -exit "$project/scripts/scan_shift.tcl" \
  > "$work/trace.log" 2>&1 || { grep -v '^\[WARNING' "$work/trace.log" | tail -20; fail "netlist and trace failed"; }
[ "$(grep -c '^chain ' "$work/traced.txt")" -eq 16 ] || fail "trace incomplete, see $work/trace.log"

# Each chain is simulated at its reported length. The polarity comes from the
# traced path, or from the reported length where the trace broke, which fails
# that chain anyway.
awk 'NR == FNR { reported[$1] = $2; next }
     $3 == "flops" { print $2, reported[$2], $6 % 2; next }
     { print $2, reported[$2], reported[$2] % 2 }' "$work/reported.txt" "$work/traced.txt" > "$work/expect.txt"

sources=(
  "$project/tb/scan_shift_tb.sv"
  "$work/sim_netlist.v"
  "$models/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$models/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$models/empty.v"
  "$project"/rtl/mem/*.v
  "$project/tb/models/ICGx1_ASAP7_75t_L.v"
)

# COMPILE AND RUN
start=$(date +%s)
if [ "$simulator" = icarus ]; then
  timeout "$compile_limit" $pin iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" "${sources[@]}" \
    "$work/flop_wrappers.v" "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$work/compile.log" 2>&1 || { grep -v 'sorry: ifnone' "$work/compile.log" | tail -20; fail "compile failed or timed out"; }
  compiled=$(date +%s)
  timeout "$run_limit" $pin vvp -n "$work/scan_shift.vvp" +expect="$work/expect.txt" > "$work/sim.log" 2>&1
  code=$?
else
  rm -rf "$work/obj"
  timeout "$compile_limit" $pin verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -j 3 --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb "${sources[@]}" \
    "$work/flop_models.v" \
    > "$work/compile.log" 2>&1 || { grep -E '^%Error' "$work/compile.log" | head -20; fail "compile failed or timed out"; }
  compiled=$(date +%s)
  timeout "$run_limit" $pin "$work/obj/scan_shift_tb" +expect="$work/expect.txt" > "$work/sim.log" 2>&1
  code=$?
fi
finished=$(date +%s)
[ $code -eq 124 ] && fail "simulation timed out after $run_limit s"
grep -E '^SCAN (ERROR|shift)' "$work/sim.log"

# RESULTS
# A chain passes when the simulation matched it at its reported length and
# traced polarity, and the trace reached its scan_in port.
printf '%-6s %9s %7s %6s %9s %-9s %-9s %-14s %s\n' \
  chain reported traced cells measured polarity measured "errors r/0/1" result
awk 'NR == FNR {
       traced[$2] = ($3 == "flops") ? $4 : "-"
       cells[$2] = ($3 == "flops") ? $8 : "-"
       note[$2] = ($3 == "flops") ? "" : substr($0, index($0, $3))
       next
     }
     /^SCAN chain / {
       chain = $3; seen[chain] = 1
       result = $NF
       if (traced[chain] == "-") result = "FAIL"
       if (result == "PASS") passed++; else failed++
       printf "%-6s %9s %7s %6s %9s %-9s %-9s %-14s %s%s\n", chain, $5, traced[chain], cells[chain], $7, $9, $11,
              $13 "/" $14 "/" $15, result,
              note[chain] == "" ? "" : "  (trace " note[chain] ")"
     }
     END {
       for (k = 0; k < 16; k++) if (!(k in seen)) { printf "%-6s no result\n", k; failed++ }
       printf "scan-shift: %d passed, %d failed\n", passed, failed
       exit failed > 0
     }' "$work/traced.txt" "$work/sim.log" | tee "$work/result.txt"
verdict=${PIPESTATUS[0]}
echo "scan-shift: trace $((start - begin)) s, $simulator compile $((compiled - start)) s, shift $((finished - compiled)) s"

if [ $code -ne 0 ] || ! grep -q '^SCAN \(PASS\|FAIL\)' "$work/sim.log"; then
  tail -5 "$work/sim.log"
  echo "scan-shift: simulation ended with code $code and no verdict" >&2
  exit 1
fi
exit $verdict
