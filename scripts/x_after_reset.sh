#!/usr/bin/env bash
# ==========================================================================
# x_after_reset.sh : four-state reset simulation of netlist or RTL
# ==========================================================================
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
view=${1:-netlist}
work=${X_WORK:-$project/build/scan/x_after_reset}/$view

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "x_after_reset: FAIL, $tool not found"; exit 1; }
done
mkdir -p "$work"

case $view in
  netlist)
    netlist=${2:-$project/build/flow/results/asap7/bowhead_pcr/base/1_2_yosys.v}
    [[ -f $netlist ]] || { echo "x_after_reset: FAIL, no netlist $netlist"; exit 1; }
    "$project/scripts/cell_models.sh" "$work/asap7_cells.v"
    sources=("$netlist" "$work/asap7_cells.v")
    echo "x_after_reset: netlist $netlist"
    ;;
  rtl)
    rtl=${2:-$project/rtl}
    sources=("$rtl"/*.sv)
    [[ -f ${sources[0]} ]] || { echo "x_after_reset: FAIL, no RTL in $rtl"; exit 1; }
    echo "x_after_reset: RTL in $rtl"
    ;;
  *)
    echo "usage: x_after_reset.sh netlist [NETLIST] | rtl [DIRECTORY]"
    exit 1
    ;;
esac

iverilog -g2012 -o "$work/x_after_reset.vvp" -s x_after_reset_bench \
  "$project/scripts/x_after_reset_bench.sv" "${sources[@]}" "$project/macros/fakeregfile_128x64.sv" \
  > "$work/compile.log" 2>&1 || { head -20 "$work/compile.log"; echo "x_after_reset: FAIL, compile"; exit 1; }

status=0
timeout 600 vvp -n "$work/x_after_reset.vvp" > "$work/run.log" 2>&1 || status=$?
grep -E '^(x_after_reset:|FATAL)' "$work/run.log" || true
if (( status != 0 )) || ! grep -q '^x_after_reset: PASS' "$work/run.log"; then
  echo "x_after_reset: FAIL, exit status $status, log $work/run.log"
  exit 1
fi
