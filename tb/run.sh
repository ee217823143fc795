#!/bin/sh
# Builds the top-level testbench in Verilator and runs every run of tb/README.rst.
# FDE_DESIGN names the design file of the grade, FDE_BENCH_BUILD the build folder, and
# FDE_DUT_FILES replaces the design sources.
set -u
cd "$(dirname "$0")/.." || exit 2
design=${FDE_DESIGN:-designs/fde_engine.json}
build=${FDE_BENCH_BUILD:-build/bench}
mkdir -p "$build" || exit 2

# DESIGN FILE
# The runs are its bench list, each named after its test, and every run gets its core_clk period.
runs=$(python3 scripts/design_info.py "$design" --runs |
    sed -e 's/^\(.*+test=\([^ ]*\).*\)$/\2:\1/;t' -e 's/^/run:/')
if [ -z "$runs" ]; then
    echo "no runs read from $design"
    exit 2
fi
period=$(python3 scripts/design_info.py "$design" --period core_clk) || exit 2

if [ -n "${FDE_DUT_FILES:-}" ]; then
    dut=$FDE_DUT_FILES
else
    dut=$(python3 scripts/design_info.py "$design" --sources) || exit 2
    dut=$(echo "$dut" | tr '\n' ' ')
    [ -f tests/models/asap7_cells.sv ] && dut="$dut tests/models/asap7_cells.sv"
fi

echo "design $design, core_clk period $period ns"
echo "building in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j ${FDE_BENCH_JOBS:-3} \
        --top-module fde_tb -Mdir "$build" -o simv \
        $dut tb/fde_ref_pkg.sv tb/fde_bench_pkg.sv tb/fde_tb.sv > "$build/build.log" 2>&1; then
    grep -E '%Error' "$build/build.log" | head -20
    echo "BUILD FAIL"
    exit 1
fi

# A run passes when its last line is BENCH PASS with exit code 0 and no error line.
judge() {
    name=$1
    log=$2
    rc=$3
    secs=$4
    # Verilator appends its own report lines, which start with "- "
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$rc" -eq 0 ] && [ "$last" = "BENCH PASS" ] && \
       ! grep -qE 'BENCH FAIL|%Error|Assertion failed|ERROR' "$log"; then
        verdict=PASS
    else
        verdict=FAIL
    fi
    grep '^FIGURE' "$log"
    printf '%-14s %s  %6.2f s  rc %s\n' "$name" "$verdict" "$secs" "$rc"
    [ $verdict = FAIL ] && grep -m 5 'ERROR' "$log" | cut -c1-160
    [ $verdict = PASS ] || echo fail >> "$build/failed.$$"
}

echo "$runs" | while IFS=: read -r name args; do
    log="$build/$name.log"
    start=$(date +%s.%N)
    echo "run $name: $args +period_ns=$period ($design)" > "$log"
    # shellcheck disable=SC2086
    timeout 300 "$build/simv" $args +period_ns="$period" >> "$log" 2>&1
    rc=$?
    judge "$name" "$log" $rc "$(echo "$(date +%s.%N) - $start" | bc)"
done

# RANDOM START STATE
# The reset runs again in the simulator named by tools/tools.mk, with the engine's registers at
# random values and the first reset only as long as its minimum. FDE_RANDOM_RUNS=0 skips this.
echo "$dut tb/fde_ref_pkg.sv tb/fde_bench_pkg.sv tb/fde_tb.sv" | tr ' ' '\n' | grep . | \
    sed "s|^\([^/]\)|$PWD/\1|" > "$build/files.f"
random_runs="random_start:21:+test=resets_core +seed=21 +start_min=1"
[ "${FDE_RANDOM_RUNS:-1}" = 0 ] && random_runs=""
echo "$random_runs" | grep . | while IFS=: read -r name state args; do
    log="$build/$name.log"
    start=$(date +%s.%N)
    echo "run $name: $args +period_ns=$period ($design)" > "$log"
    timeout 900 make -s --no-print-directory -f tb/bench.mk random-start BENCH_FILES="$build/files.f" \
        BENCH_SEED="$state" SIM_STATE_SEED="$state" BENCH_ARGS="$args +period_ns=$period" >> "$log" 2>&1
    rc=$?
    judge "$name" "$log" $rc "$(echo "$(date +%s.%N) - $start" | bc)"
done

if [ -f "$build/failed.$$" ]; then
    failed=$(wc -l < "$build/failed.$$")
    rm -f "$build/failed.$$"
    echo "$failed run(s) failed"
    exit 1
fi
echo "all runs passed"
exit 0
