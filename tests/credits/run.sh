#!/usr/bin/env bash
# Usage: run.sh DESIGN [BUILD_DIR]. Runs the credit cases of tests/credits/cases.txt for the design
# file DESIGN at its core_clk period. CREDITS_SEEDS lists the bench seeds (default 7 8 9).
set -u
cd "$(dirname "$0")/../.." || exit 2
design=${1:?usage: run.sh DESIGN [BUILD_DIR]}
grade=$(basename "$design" .json)
build=${2:-build/credits/$grade}
seeds=${CREDITS_SEEDS:-7 8 9}
jobs=${NUM_CORES:-4}
mkdir -p "$build" || exit 2
rm -f "$build"/*.log "$build"/*.verdict

# CASES
cases=$(awk -v design="$design" '!/^#/ && $1 == design { print $2, $3, $4 }' tests/credits/cases.txt)
if [ -z "$cases" ]; then
    echo "CREDITS FAIL: no cases for $design in tests/credits/cases.txt"
    exit 1
fi

# BENCH COPY
# The pool and the return delay of the full-rate part of test_credits become plusargs. The two
# lines go in after its own settings, which must be found exactly once inside the task, so that a
# changed bench stops this test instead of running the default case under every name.
pool_line=$'    void\'($value$plusargs("pool=%d", pool));'
return_line=$'    void\'($value$plusargs("ret=%d", ret_delay));'
hits=$(awk -v pool_line="$pool_line" -v return_line="$return_line" -v out="$build/fde_tb.sv" '
    /^  task automatic test_credits\(\);$/ { tasks++; inside = 1 }
    { print > out }
    inside && previous == "    pool = 16;" && $0 == "    ret_delay = 30;" {
        print pool_line > out
        print return_line > out
        hits++
    }
    inside && /^  endtask$/ { inside = 0 }
    { previous = $0 }
    END { print tasks + 0, hits + 0 }' tb/fde_tb.sv)
read -r tasks settings <<< "$hits"
if [ "$tasks" != 1 ] || [ "$settings" != 1 ]; then
    echo "CREDITS FAIL: tb/fde_tb.sv has $tasks task test_credits and $settings pool and return settings in it, not one of each"
    exit 1
fi

# BUILD
# As tb/run.sh builds the bench, with the copy in place of tb/fde_tb.sv.
period=$(python3 scripts/design_info.py "$design" --period core_clk) || exit 2
dut=$(python3 scripts/design_info.py "$design" --sources) || exit 2
dut="$(echo "$dut" | tr '\n' ' ') tests/models/asap7_cells.sv"
echo "design $design, core_clk period $period ns, building in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
        --top-module fde_tb -Mdir "$build" -o simv \
        $dut tb/fde_ref_pkg.sv tb/fde_bench_pkg.sv "$build/fde_tb.sv" > "$build/build.log" 2>&1; then
    grep -E '%Error' "$build/build.log" | head -20
    echo "CREDITS FAIL: build of the bench copy failed"
    exit 1
fi

# RUNS
# PASS is the verdict of tb/run.sh. FAIL needs the bench to finish with the DR-04 full-rate error
# as its only error, so that a time-out or another fault never counts as the expected loss of rate.
full_rate_error='ERROR DR-04: 16 credits with a 30-cycle return do not keep full rate'
run_case() {
    local pool=$1 ret=$2 seed=$3
    local name=pool${pool}_ret${ret}_seed${seed}
    local log=$build/$name.log
    local verdict=OTHER
    echo "run $name: +test=credits +seed=$seed +period_ns=$period +pool=$pool +ret=$ret" > "$log"
    timeout 300 "$build/simv" +test=credits +seed="$seed" +period_ns="$period" +pool="$pool" +ret="$ret" >> "$log" 2>&1
    local rc=$?
    local last
    last=$(grep -v '^- ' "$log" | tail -n 1)
    local errors
    errors=$(sed -n 's/^\[[0-9.]*\] \(ERROR .*\)$/\1/p' "$log" | sort -u)
    if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed|ERROR' "$log"; then
        verdict=PASS
    elif [ $rc -ne 124 ] && [ "$errors" = "$full_rate_error" ] && grep -q '^BENCH FAIL credits: [0-9]* errors$' "$log"; then
        verdict=FAIL
    fi
    echo "$verdict" > "$build/$name.verdict"
}

start_case() {
    [ -f "$build/pool$1_ret$2_seed$3.verdict" ] && return
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_case "$@" &
}

for seed in $seeds; do
    while read -r pool ret expected; do
        start_case "$pool" "$ret" "$seed"
    done <<< "$cases"
done
wait

# VERDICTS
missed=0
for seed in $seeds; do
    while read -r pool ret expected; do
        name=pool${pool}_ret${ret}_seed${seed}
        seen=$(cat "$build/$name.verdict" 2>/dev/null || echo OTHER)
        rate=$(sed -n 's/^\[[0-9.]*\] credits: 16 credits, 30-cycle return: \(period .* slots lost\)$/\1/p' "$build/$name.log")
        if [ "$seen" = "$expected" ] && [ -n "$rate" ]; then
            result=ok
        else
            result=MISS
            missed=$((missed + 1))
        fi
        printf '%s pool %2s return %2s seed %s: expected %s, seen %-5s %s  %s\n' "$grade" "$pool" "$ret" "$seed" \
            "$expected" "$seen" "$result" "${rate:-no credits note in $build/$name.log}"
        [ "$seen" = OTHER ] && grep -m 3 -E 'ERROR|%Error' "$build/$name.log" | cut -c1-160
    done <<< "$cases"
done

# MARGINS
# Every run takes well under a second, so the return delay at pool 16 is swept up from 30 and the
# pool at a 30-cycle return down from 16 until full rate is lost on some seed. A run that neither
# keeps full rate nor loses it as DR-04 sees it fails the test, and so does a sweep that finds no
# loss or fails at its first step.
sweep_verdict() {
    local verdict=PASS
    for seed in $seeds; do
        start_case "$1" "$2" "$seed"
    done
    wait
    for seed in $seeds; do
        case $(cat "$build/pool$1_ret$2_seed$seed.verdict" 2>/dev/null) in
            PASS) ;;
            FAIL) verdict=FAIL ;;
            *) echo OTHER; return ;;
        esac
    done
    echo $verdict
}

figure() {
    local name=$1 value=$2 first=$3 verdict=$4 where=$5
    if [ "$verdict" = FAIL ] && [ "$value" != "$first" ]; then
        echo "FIGURE ${name}_$grade $value"
    else
        echo "no figure $name of $grade: $verdict at $where"
        missed=$((missed + 1))
    fi
}

ret=29
while verdict=$(sweep_verdict 16 $((ret + 1))) && [ "$verdict" = PASS ] && [ $ret -lt 60 ]; do
    ret=$((ret + 1))
done
figure credits_return_margin $ret 29 "$verdict" "pool 16 return $((ret + 1))"

pool=17
while verdict=$(sweep_verdict $((pool - 1)) 30) && [ "$verdict" = PASS ] && [ $pool -gt 2 ]; do
    pool=$((pool - 1))
done
figure credits_minimum_pool $pool 17 "$verdict" "pool $((pool - 1)) return 30"

if [ $missed -ne 0 ]; then
    echo "CREDITS FAIL: $missed check(s) of $grade not as expected"
    exit 1
fi
echo "CREDITS PASS: every case of $grade as expected"
