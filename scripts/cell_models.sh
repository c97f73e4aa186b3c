#!/usr/bin/env bash
# ==========================================================================
# cell_models.sh : run-time ASAP7 cell models for Icarus
# ==========================================================================
set -euo pipefail

output=${1:?usage: cell_models.sh OUTPUT.v}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

sources=(
  "$models"/asap7sc7p5t_AO_RVT_TT_201020.v
  "$models"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  "$models"/asap7sc7p5t_OA_RVT_TT_201020.v
  "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  "$models"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  "$models"/empty.v
)
for source in "${sources[@]}"; do
  [[ -f $source ]] || { echo "cell_models: missing $source" >&2; exit 1; }
done

mkdir -p "$(dirname "$output")"
echo '`timescale 1ns/1ps' > "$output.tmp"

# The kit models only the RVT cells, so each flavour gets a renamed copy.
# Flops and latches drive their outputs 10 ps late, because the clock tree
# is zero-delay here and a flop deeper in it would otherwise see its
# neighbour's new value on the same edge.
for flavour in R L SL; do
  cat "${sources[@]}" |
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
        -e '/^`timescale/d' \
        -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.01 (QN, int_fwire_IQN);/' \
        -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.01 (Q, int_fwire_IQ);/' \
        -e 's/^\(\s*\)buf (QN, int_fwire_IQ);/\1buf #0.01 (QN, int_fwire_IQ);/' \
    >> "$output.tmp"
done

# UDPs are defined once, not once a flavour. The specify blocks go, and
# with them the timing checks that drive the delayed_* copies of the pins,
# so those copies are assigned here. Icarus 12 leaves them undriven otherwise.
awk '
  /^primitive /      { name = $2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 }
  /^[ \t]*specify/    { in_specify = 1 }
  !skip && !in_specify { print }
  /^[ \t]*endspecify/ { in_specify = 0 }
  /^endprimitive/    { skip = 0 }
  /^[ \t]*wire delayed_/ && !/__bar/ {
    line = $0
    gsub(/wire|;|,/, " ", line)
    count = split(line, names, " ")
    for (i = 1; i <= count; i++) {
      pin = names[i]
      sub(/^delayed_/, "", pin)
      print "\tassign " names[i] " = " pin ";"
    }
  }
' "$output.tmp" > "$output"
rm -f "$output.tmp"

grep -q 'buf #0.01 (QN, int_fwire_IQN)' "$output" || { echo "cell_models: flop output delay not applied" >&2; exit 1; }
