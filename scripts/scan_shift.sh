#!/usr/bin/env bash
set -euo pipefail

netlist=${1:-build/dbf_1200/final.v}
chains=${2:-build/dbf_1200/scan_chains.txt}
sram_model=${SRAM_MODEL:-tb/fakeram_256x64.v}
work=${OWN_WORK:-build/own}/scan_shift
mkdir -p "$work"

for file in "$netlist" "$chains" "$sram_model"; do
  if [ ! -f "$file" ]; then
    echo "scan shift: missing $file" >&2
    exit 1
  fi
done

# CHAINS FROM THE NETLIST
python3 tests/scan/trace_chains.py "$netlist" "$chains" "$work/lengths.txt"

# BUILD AND SHIFT
scripts/cell_models.sh "$work/cells.v"
start=$(date +%s)
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  tests/scan/scan_shift_tb.sv "$netlist" "$sram_model" "$work/cells.v" \
  2> >(grep -v 'sorry: ifnone with an edge-sensitive path' >&2)
vvp -n "$work/scan_shift.vvp" $(cat "$work/lengths.txt") | tee "$work/scan_shift.log"
echo "scan shift: $(( $(date +%s) - start )) s for $netlist"
grep -q '^SCAN SHIFT PASS' "$work/scan_shift.log"
