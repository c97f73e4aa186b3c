#!/usr/bin/env bash
# ==========================================================================
# scan_shift.sh : scan shift simulation of a layout netlist
# ==========================================================================
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$project/build/flow/results/asap7/bowhead_pcr/base/6_final.v}
work=${SCAN_WORK:-$project/build/scan/shift}

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "scan_shift: FAIL, $tool not found"; exit 1; }
done
[[ -f $netlist ]] || { echo "scan_shift: FAIL, no netlist $netlist"; exit 1; }

mkdir -p "$work"
"$project/scripts/cell_models.sh" "$work/asap7_cells.v"

# The expected lengths come from the netlist's own count of scan flops
scan_flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist" || true)
if (( scan_flops < 8 )); then
  echo "scan_shift: FAIL, $scan_flops scan flops in $netlist"
  exit 1
fi
echo "scan_shift: $netlist, $scan_flops scan flops"

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_bench \
  -P scan_shift_bench.SCAN_FLOPS=$scan_flops \
  "$project/scripts/scan_shift_bench.sv" "$netlist" \
  "$project/macros/fakeregfile_128x64.sv" "$work/asap7_cells.v" \
  > "$work/compile.log" 2>&1 || { head -20 "$work/compile.log"; echo "scan_shift: FAIL, compile"; exit 1; }

status=0
timeout 900 vvp -n "$work/scan_shift.vvp" > "$work/run.log" 2>&1 || status=$?
grep -E '^(scan_shift:|FATAL)' "$work/run.log" || true
if (( status != 0 )) || ! grep -q '^scan_shift: PASS' "$work/run.log"; then
  echo "scan_shift: FAIL, exit status $status, log $work/run.log"
  exit 1
fi
