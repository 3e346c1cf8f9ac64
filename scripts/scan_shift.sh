#!/bin/bash
# Usage: scripts/scan_shift.sh NETLIST WORK_DIR
# Shifts a random stream through all eight chains of a slice netlist in Icarus.
set -euo pipefail
netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"

# COMBINATIONAL CELL MODELS
"$root/scripts/cell_models.sh" "$work"

# SIMULATION
flops=$(grep -cE '^\s*SDFHx[0-9]_ASAP7_75t_[A-Z]+ ' "$netlist")
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$root/scripts/scan_cells.v" "$work/cells.v" \
  "$root/models/fakeregfile_64x64.v" "$root/models/fakeram_256x64.v" \
  "$netlist" "$root/scripts/scan_shift_tb.sv"
vvp -n "$work/scan_shift.vvp" +cycles=2000 +flops="$flops" | tee "$work/scan_shift.log"
grep -q "^scan_shift: PASS" "$work/scan_shift.log"
