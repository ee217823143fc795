#!/usr/bin/env bash
# Usage: capture.sh [--self-test] NETLIST REFERENCE BUILD_DIR. SIM_CMD is the simulator's command line
# (tools/tools.mk); CAPTURE_CHAINS names a chain list to use in place of the one traced from NETLIST, and
# CAPTURE_RENAMED a list of spare flops that hold registers of REFERENCE.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
self_test=0
if [ "${1:-}" = --self-test ]; then
  self_test=1
  shift
fi
[ $# -eq 3 ] || { echo "CAPTURE FAIL: usage: capture.sh [--self-test] NETLIST REFERENCE BUILD_DIR"; exit 2; }
build=$3
sim=${SIM_CMD:?SIM_CMD is not set}
seed=${CAPTURE_SEED:-1}
limit=${CAPTURE_TIMEOUT:-900}
capture="python3 $root/tests/scan/capture.py"
for design in "$1" "$2"; do
  [ -f "$design" ] || { echo "CAPTURE FAIL: $design is missing"; exit 1; }
done
netlist=$(realpath "$1")
reference=$(realpath "$2")
mkdir -p "$build" || exit 2
build=$(realpath "$build")

# CELL MODELS
"$root/tests/scan/cell_models.sh" "$build/cells.v" || { echo "CAPTURE FAIL: cell models"; exit 1; }

# simulate DESIGN WORK [PLUSARGS] writes its log to WORK/sim.log.
simulate() {
  mkdir -p "$2"
  {
    echo "$build/cells.v"
    echo "$root/tests/models/asap7_cells.sv"
    echo "$root/tests/scan/clock_gates.sv"
    ls "$root"/rtl/mem/*.sv
    echo "$1"
    echo "$root/tests/scan/capture_tb.sv"
  } > "$2/files.f"
  # shellcheck disable=SC2086
  timeout "$limit" $sim -f "$2/files.f" --top capture_tb --seed "$seed" --timescale 1ns/1ps \
    -I "$(dirname "$2")" +work="$2" ${3:-} > "$2/sim.log" 2>&1
}

# check NETLIST WORK uses the chain list CAPTURE_CHAINS where it is set.
check() {
  local design=$1 work=$2 order
  rm -rf "$work"
  mkdir -p "$work"

  # CHAINS
  python3 "$root/tests/scan/chains.py" "$design" --plusargs "$work/chains.args" --order "$work/chains.order" \
    > "$work/chains.log" || { grep MISS "$work/chains.log"; echo "CAPTURE FAIL: chain trace"; return 1; }
  order=${CAPTURE_CHAINS:-$work/chains.order}

  # STATE
  $capture prepare --netlist "$design" --reference "$reference" --order "$order" --seed "$seed" \
    --work "$work" ${CAPTURE_RENAMED:+--renamed "$CAPTURE_RENAMED"} || return 1

  # SIMULATIONS
  local start=$SECONDS failed=0
  simulate "$design" "$work/netlist" "+scan_in=$work/scan_in.txt" & local netlist_job=$!
  simulate "$work/reference.v" "$work/reference" +reference & local reference_job=$!
  for side in netlist reference; do
    local job=${side}_job rc
    wait "${!job}"
    rc=$?
    if [ $rc -ne 0 ] || ! grep -q '^CAPTURE SIMULATION DONE' "$work/$side/sim.log"; then
      tail -5 "$work/$side/sim.log"
      echo "CAPTURE FAIL: $side simulation exit $rc$([ $rc -eq 124 ] && echo ", timed out after $limit s")"
      failed=1
    fi
  done
  [ $failed -eq 0 ] || return 1
  echo "simulations: $((SECONDS - start)) s"

  # VERDICT
  $capture compare --order "$order" --plusargs "$work/chains.args" --work "$work"
}

if [ $self_test -eq 0 ]; then
  check "$netlist" "$build/check"
  exit
fi

# SELF-TEST
# Each damaged input must fail for its own reason: a wrong chain list at the load, and an altered
# next-state cell at the capture. The altered cell is chosen from the reference of a passing run.
check "$netlist" "$build/check" > "$build/check.log"
if ! grep -q '^CAPTURE PASS' "$build/check.log"; then
  cat "$build/check.log"
  echo "CAPTURE FAIL: the self-test needs a passing check"
  exit 1
fi
failed=0

$capture swap --order "$build/check/chains.order" --seed "$seed" --out "$build/swapped.order" || exit 1
CAPTURE_CHAINS=$build/swapped.order check "$netlist" "$build/swapped" > "$build/swapped.log"
verdict=$(tail -1 "$build/swapped.log")
echo "self-test, chain list with two flops swapped: $verdict"
echo "$verdict" | grep -q '^CAPTURE FAIL: loaded state differs from the chain list at 2 flops' || failed=1

$capture alter --netlist "$netlist" --order "$build/check/chains.order" --work "$build/check" \
  --out "$build/altered.v" || exit 1
check "$build/altered.v" "$build/altered" > "$build/altered.log"
verdict=$(tail -1 "$build/altered.log")
echo "self-test, one inverter made a buffer: $verdict"
echo "$verdict" | grep -q -E '^CAPTURE FAIL: 1 of [0-9]+ captured bits differ from the reference$' || failed=1
rm -f "$build/altered.v"

if [ $failed -eq 0 ]; then
  echo "CAPTURE SELF-TEST PASS"
else
  echo "CAPTURE SELF-TEST FAIL"
fi
exit $failed
