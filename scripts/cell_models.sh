#!/bin/bash
# Usage: scripts/cell_models.sh WORK_DIR
# Writes WORK_DIR/cells.v, the combinational cells' models that Yosys builds from the Liberty
# functions; flops and clock gates are in scan_cells.v.
set -euo pipefail
work=$1
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work/lib"
[ -s "$work/cells.v" ] && exit 0
commands=""
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    zcat "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$work/lib/$group.lib"
    commands="$commands read_liberty -ignore_miss_func $work/lib/$group.lib;"
  done
done
yosys -q -p "$commands write_verilog -noattr $work/cells.v.new"
mv "$work/cells.v.new" "$work/cells.v"
