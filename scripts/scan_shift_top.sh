#!/bin/bash
# Usage: scripts/scan_shift_top.sh TOP_NETLIST SLICE_NETLIST WORK_DIR
# Shifts a random stream through all nine chains of the top netlist with its eight slices.
set -euo pipefail
netlist=$1
slice_netlist=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${SCAN_SHIFT_THREADS:-4}
mkdir -p "$work"

# COMBINATIONAL CELL MODELS
"$root/scripts/cell_models.sh" "$work"

# SIMULATION
# Verilator, on the same cell models as the slice's check. Icarus took 5 minutes for one slice and
# 2,000 cycles, and this run is eight slices and 16,000 cycles. The model builds in about 18
# minutes on two threads and shifts in under half a minute.
top_flops=$(grep -cE '^\s*SDFHx[0-9]_ASAP7_75t_[A-Z]+ ' "$netlist")
slice_flops=$(grep -cE '^\s*SDFHx[0-9]_ASAP7_75t_[A-Z]+ ' "$slice_netlist")
flops=$((top_flops + 8 * slice_flops))
echo "scan flops: $top_flops in the top, $slice_flops in each slice"
# A cell with the name of the net it drives is not allowed in one Verilog module, so such a net is
# renamed for the simulation. Cells without pins (taps,
# fill) have no model and are left out.
python3 - "$netlist" "$work/adm_top.sim.v" <<'RENAME'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r'^\s*[A-Za-z_]\w*\s+\S+\s*\(\s*\);\n', '', text, flags=re.M)
instances = set(re.findall(r'^\s*[A-Za-z_]\w*\s+([A-Za-z_]\w*)\s*\(', text, re.M))
wires = set(re.findall(r'^\s*wire\s+(?:\[[^]]*\]\s*)?([A-Za-z_]\w*)\s*;', text, re.M))
shared = sorted(instances & wires)
if shared:
    pattern = re.compile(r'(?<![\w\\$])(' + '|'.join(map(re.escape, shared)) + r')(?=\s*[;),}])')
    text = pattern.sub(lambda match: match.group(1) + '_net', text)
open(sys.argv[2], 'w').write(text)
print(f"{len(shared)} nets renamed apart from instances of the same name")
RENAME

rm -rf "$work/obj"
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_top_tb -Mdir "$work/obj" -o scan_shift_top \
  "$root/scripts/scan_cells.v" "$work/cells.v" \
  "$root/models/fakeregfile_64x64.v" "$root/models/fakeram_256x64.v" \
  "$slice_netlist" "$work/adm_top.sim.v" "$root/scripts/scan_shift_top_tb.sv" > "$work/verilator.log" 2>&1 \
  || { tail -30 "$work/verilator.log"; exit 1; }
"$work/obj/scan_shift_top" +cycles=16000 +flops="$flops" | tee "$work/scan_shift_top.log"
grep -q "^scan_shift_top: PASS" "$work/scan_shift_top.log"
