#!/usr/bin/env bash
# Usage: run.sh rtl|NETLIST BUILD_DIR. SIM_CMD is the simulator's command line (tools/tools.mk), and
# FDE_DESIGN the design file, from the project root, whose core_clk period both runs take and whose
# RTL the rtl run reads.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
design=$1
build=$2
label=$([ "$design" = rtl ] && echo rtl || echo netlist)
sim=${SIM_CMD:?SIM_CMD is not set}
mkdir -p "$build" || exit 2

# SOURCES
design_file=$root/${FDE_DESIGN:-designs/fde_engine.json}
period=$(python3 "$root/scripts/design_info.py" "$design_file" --period core_clk) || exit 2
if [ "$design" = rtl ]; then
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file" \
    | sed "s|^|$root/|" > "$build/design.f" || exit 2
  echo "$root/tests/models/asap7_cells.sv" >> "$build/design.f"
else
  "$root/tests/scan/cell_models.sh" "$build/cells.v" || { echo "XPROP FAIL: cell models"; exit 1; }
  {
    echo "$build/cells.v"
    echo "$root/tests/models/asap7_cells.sv"
    echo "$root/tests/scan/clock_gates.sv"
    realpath "$design"
  } > "$build/design.f"
fi
{
  cat "$build/design.f"
  ls "$root"/rtl/mem/*.sv
  echo "$root/tests/xprop/xprop_tb.sv"
} > "$build/files.f"

# SIMULATION
$sim -f "$build/files.f" --top xprop_tb --seed "${XPROP_SEED:-1}" --timescale 1ns/1ps +period_ns="$period" \
  > "$build/sim.log" 2>&1
rc=$?
sed -n 's/^unknown samples \([0-9]*\)$/FIGURE xprop_unknown_samples_'"$label"' \1/p' "$build/sim.log"
grep -E 'is [01xz]+$' "$build/sim.log" | head -6
grep -E 'link rises|^unknown|XPROP' "$build/sim.log"
if [ $rc -ne 0 ] || ! grep -q '^XPROP PASS' "$build/sim.log"; then
  echo "XPROP FAIL: simulation exit $rc"
  exit 1
fi
