#!/usr/bin/env bash
set -euo pipefail

design=${1:?give rtl or a netlist}
shift
sram_model=${SRAM_MODEL:-tb/fakeram_256x64.v}
work=${OWN_WORK:-build/own}/four_state/$(basename "$design" .v)
mkdir -p "$work"

# SOURCES
if [ "$design" != rtl ]; then
  scripts/cell_models.sh "$work/cells.v"
  sources=("$design" "$work/cells.v")
else
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}")
  sources+=(tests/fourstate/icg_model.v)
fi
for file in "${sources[@]}" "$sram_model"; do
  if [ ! -f "$file" ]; then
    echo "four state: missing $file" >&2
    exit 1
  fi
done

# BUILD AND RUN
start=$(date +%s)
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  tests/fourstate/four_state_tb.sv "${sources[@]}" "$sram_model" \
  2> >(grep -v 'sorry: ifnone with an edge-sensitive path\|sorry: constant selects in always_\|cannot be synthesized in an always_ff' >&2)
vvp -n "$work/four_state.vvp" "$@" | tee "$work/four_state.log"
echo "four state: $(( $(date +%s) - start )) s for $design"
grep -q '^FOUR STATE PASS' "$work/four_state.log"
