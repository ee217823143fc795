#!/usr/bin/env bash
# Builds and runs the control unit testbenches, their mutation runs and the RTL read check.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CTL_BUILD_DIR:-${TMPDIR:-/tmp}/fde-ctl}
seeds=${CTL_SEEDS:-5}
mkdir -p "$build"

rtl=$root/rtl
tests=$root/tests
outbuf=${CTL_OUTBUF:-$rtl/fde_outbuf.sv}
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
miss() { failed=$((failed + 1)); echo "FAIL $1"; }

# FILE LISTS
inbuf_files=(
  "$rtl/fde_pkg.sv" "$tests/models/asap7_cells.sv" "$rtl/clock_gate.sv" "$rtl/sync_cell.sv" "$rtl/reset_sync.sv"
  "$rtl/mem/fakeregfile_64x64.sv" "$rtl/sram_rf64x64.sv" "$rtl/fde_inbuf.sv"
  "$tests/ctl/ctl_clock_pkg.sv" "$tests/ctl/inbuf_tb.sv"
)
outbuf_files=(
  "$tests/models/asap7_cells.sv" "$rtl/clock_gate.sv" "$rtl/sync_cell.sv" "$rtl/reset_sync.sv"
  "$rtl/mem/fakeregfile_32x46.sv" "$rtl/sram_rf32x46.sv" "$outbuf"
  "$tests/ctl/ctl_clock_pkg.sv" "$tests/ctl/outbuf_tb.sv"
)
smoke_files=(
  "$rtl/fde_pkg.sv" "$tests/models/asap7_cells.sv"
  "$rtl/clock_mux.sv" "$rtl/clock_gate.sv" "$rtl/sync_cell.sv" "$rtl/reset_sync.sv"
  "$rtl/mem/fakeregfile_64x64.sv" "$rtl/sram_rf64x64.sv"
  "$rtl/mem/fakeregfile_32x46.sv" "$rtl/sram_rf32x46.sv"
  "$tests/ctl/datapath_standin.sv"
  "$rtl/fde_inbuf.sv" "$rtl/fde_cfg.sv" "$outbuf" "$rtl/fde_engine.sv"
  "$tests/ctl/ctl_clock_pkg.sv" "$tests/ctl/engine_smoke_tb.sv"
)

# BUILD
build_bench() {
  local top=$1
  shift
  if verilator --binary --timing -j 4 --timescale 1ps/10fs -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$build/$top" --top-module "$top" -o sim "$@" > "$build/$top.build.log" 2>&1; then
    pass "build $top"
  else
    miss "build $top (see $build/$top.build.log)"
  fi
}

# A run passes only on the closing line "1 passed, 0 failed" and exit code 0.
run_bench() {
  local top=$1
  local label=$2
  shift 2
  local log=$build/$top.$label.log
  if [ ! -x "$build/$top/sim" ]; then
    miss "$top $label: no simulator"
    return
  fi
  "$build/$top/sim" "$@" > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && grep -q "^1 passed, 0 failed" "$log"; then
    pass "$top $label"
  else
    miss "$top $label (see $log)"
  fi
}

# A mutation run must end in a failure reported by the bench itself.
run_mutation() {
  local top=$1
  local label=$2
  shift 2
  local log=$build/$top.mutate.$label.log
  if [ ! -x "$build/$top/sim" ]; then
    miss "$top mutation $label: no simulator"
    return
  fi
  "$build/$top/sim" "$@" > "$log" 2>&1
  if grep -q "ERROR:" "$log" && grep -q "^0 passed, 1 failed" "$log"; then
    pass "$top mutation $label caught"
  else
    miss "$top mutation $label not caught (see $log)"
  fi
}

build_bench inbuf_tb "${inbuf_files[@]}"
build_bench outbuf_tb "${outbuf_files[@]}"
build_bench engine_smoke_tb "${smoke_files[@]}"

# CORE PERIODS
# The three benches cross core_clk to fe_clk or fec_clk, so they run, mutations included, at both
# core_clk periods, 1.0 ns and 0.909 ns, each read from a design file. Only the period is taken from
# there: the RTL is this tree's rtl/, except that CTL_OUTBUF can name another output FIFO.
designs=${CTL_DESIGNS:-designs/fde_engine.json designs/fde_engine_1100_c65.json}
periods=()
for design in $designs; do
  if period=$(python3 "$root/scripts/design_info.py" "$root/$design" --period core_clk); then
    periods+=("$period")
  else
    miss "core_clk period of $design"
  fi
done

for period in "${periods[@]}"; do
  at="${period}ns"

  # SEEDS
  for seed in $(seq 1 "$seeds"); do
    run_bench inbuf_tb "$at.seed$seed" "+verilator+seed+$seed" "+period_ns=$period"
    run_bench outbuf_tb "$at.seed$seed" "+verilator+seed+$seed" "+period_ns=$period"
    run_bench engine_smoke_tb "$at.seed$seed" "+verilator+seed+$seed" "+period_ns=$period"
  done

  # LARGE POOLS
  # Pools that reach the range of the 10-bit credit counts, past the 991 credits the engine keeps.
  for p in 992 1000 1024 2048; do
    run_bench outbuf_tb "$at.pool$p" +verilator+seed+1 "+large_pool=$p" "+period_ns=$period"
  done

  # MUTATIONS
  for m in pair phase order ready async full framing reset_transfer; do
    run_mutation inbuf_tb "$at.$m" +verilator+seed+1 "+mutate=$m" "+period_ns=$period"
  done
  for m in order credit full link reset_present; do
    run_mutation outbuf_tb "$at.$m" +verilator+seed+1 "+mutate=$m" "+period_ns=$period"
  done
  for m in mask status taps gate release cancel; do
    run_mutation engine_smoke_tb "$at.$m" +verilator+seed+1 "+mutate=$m" "+period_ns=$period"
  done
  run_mutation engine_smoke_tb "$at.upd_ofs" +verilator+seed+1 +upd_ofs=250 "+period_ns=$period"
done

# CONFIGURATION UNIT FLAGS
# The flag bench runs in the simulator of tools/tools.mk. It must pass on the unit as it stands and
# fail on three copies of status_clear: without the keep bit (the unit of release 1.3), without the
# output enable as well, and with the output enable of the next cycle, under which an output flush
# first seen in S + 164 still keeps the flags.
run_cfg() {
  local label=$1
  local unit=$2
  local seed=$3
  local list=$build/cfg_flags_tb.$label.f
  local log=$build/cfg_flags_tb.$label.log
  printf '%s\n' "$rtl/fde_pkg.sv" "$unit" "$tests/ctl/cfg_flags_tb.sv" > "$list"
  make -s --no-print-directory -f "$tests/ctl/cfg.mk" cfg-flags CFG_FILES="$list" CFG_SEED="$seed" > "$log" 2>&1
  echo $? >> "$log"
  if [ "$(tail -n 1 "$log")" = 0 ] && grep -q "^1 passed, 0 failed" "$log"; then
    echo pass
  elif grep -q "ERROR:" "$log" && grep -q "^0 passed, 1 failed" "$log"; then
    echo fail
  else
    echo broken
  fi
}

for seed in $(seq 1 "$seeds"); do
  if [ "$(run_cfg "seed$seed" "$rtl/fde_cfg.sv" "$seed")" = pass ]; then
    pass "cfg_flags_tb seed$seed"
  else
    miss "cfg_flags_tb seed$seed (see $build/cfg_flags_tb.seed$seed.log)"
  fi
done

sed 's/ & ~tok\[5\]\.phalf;$/;/' "$rtl/fde_cfg.sv" > "$build/fde_cfg.no_keep.sv"
sed 's/ & tok\[5\]\.out_en & (tok\[5\]\.ptype == PKT_STATUS) & ~tok\[5\]\.phalf;$/ \& (tok[5].ptype == PKT_STATUS);/' \
  "$rtl/fde_cfg.sv" > "$build/fde_cfg.no_out_en.sv"
sed 's/ & tok\[5\]\.out_en & (tok\[5\]\.ptype/ \& tok_now[5].out_en \& (tok[5].ptype/' \
  "$rtl/fde_cfg.sv" > "$build/fde_cfg.late_out_en.sv"
for m in no_keep no_out_en late_out_en; do
  if cmp -s "$rtl/fde_cfg.sv" "$build/fde_cfg.$m.sv"; then
    miss "cfg_flags_tb mutation $m: status_clear not found in the unit"
  elif [ "$(run_cfg "mutate.$m" "$build/fde_cfg.$m.sv" 1)" = fail ]; then
    pass "cfg_flags_tb mutation $m caught"
  else
    miss "cfg_flags_tb mutation $m not caught (see $build/cfg_flags_tb.mutate.$m.log)"
  fi
done

# RTL READ
if (cd "$build" && TMPDIR=/tmp yosys -q -l "$build/yosys.log" -p "read_slang $rtl/fde_pkg.sv \
    $tests/ctl/yosys_stubs.sv $rtl/clock_mux.sv $rtl/clock_gate.sv $rtl/sync_cell.sv \
    $rtl/reset_sync.sv $rtl/mem/fakeregfile_64x64.sv $rtl/sram_rf64x64.sv $rtl/fde_inbuf.sv \
    $rtl/fde_cfg.sv $outbuf $rtl/fde_engine.sv --top fde_engine; \
    hierarchy -check -top fde_engine; proc; stat" > /dev/null 2>&1); then
  pass "yosys read of the control RTL"
else
  miss "yosys read of the control RTL (see $build/yosys.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
