#!/usr/bin/env bash
# Usage: run.sh NETLIST BUILD_DIR. SIM_CMD is the simulator's command line (tools/tools.mk);
# SCAN_CHAINS names a plusarg file to use in place of the chains traced from NETLIST.
# SCAN_REQUIRE lists registers that must each be a scan flop of a traced chain.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath "$1")
build=$2
sim=${SIM_CMD:?SIM_CMD is not set}
mkdir -p "$build" || exit 2

# CELL MODELS
# The clock gates have no function in the Liberty, so their models are written out in tests/models
# and tests/scan.
"$root/tests/scan/cell_models.sh" "$build/cells.v" || { echo "SCAN FAIL: cell models"; exit 1; }

# CHAINS
chains=${SCAN_CHAINS:-$build/chains.args}
if [ -z "${SCAN_CHAINS:-}" ]; then
  python3 "$root/tests/scan/chains.py" "$netlist" --plusargs "$chains" ${SCAN_REQUIRE:+--require $SCAN_REQUIRE} || { echo "SCAN FAIL: chain trace"; exit 1; }
fi

# SIMULATION
{
  echo "$build/cells.v"
  echo "$root/tests/models/asap7_cells.sv"
  echo "$root/tests/scan/clock_gates.sv"
  ls "$root"/rtl/mem/*.sv
  echo "$netlist"
  echo "$root/tests/scan/scan_tb.sv"
} > "$build/files.f"
# shellcheck disable=SC2046
$sim -f "$build/files.f" --top scan_tb --seed "${SCAN_SEED:-1}" --timescale 1ns/1ps $(cat "$chains") \
  > "$build/sim.log" 2>&1
rc=$?
grep -E '^chain|SCAN' "$build/sim.log"
if [ $rc -ne 0 ] || ! grep -q '^SCAN PASS' "$build/sim.log"; then
  tail -5 "$build/sim.log"
  echo "SCAN FAIL: simulation exit $rc"
  exit 1
fi
shifted=$(awk '/bits matched/ && $5 == $7 && $5 > 0 { n++ } END { print n + 0 }' "$build/sim.log")
echo "FIGURE scan_chains_shifted $shifted"
[ "$shifted" -eq 16 ] || { echo "SCAN FAIL: $shifted chains shifted"; exit 1; }
