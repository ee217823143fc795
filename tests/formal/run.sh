#!/usr/bin/env bash
# Runs the formal proofs of the FIFO crossings and the runs that must fail, four at a time.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${FORMAL_BUILD_DIR:-${TMPDIR:-/tmp}/fde-formal}
limit=${FORMAL_TIME_LIMIT:-300}
jobs=${FORMAL_JOBS:-4}
only=${FORMAL_ONLY:-.}                # regular expression on the check names

if ! command -v sby > /dev/null; then
  echo "FAIL sby not found"
  echo "0 passed, 1 failed"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build"

# CHECK LIST
# name @ sby file @ task @ expected result @ failing assertions @ file to mutate @ sed expression
checks=(
  "inbuf_reset@inbuf.sby@reset@pass@@@"
  "inbuf_control@inbuf.sby@control@pass@@@"
  "inbuf_data@inbuf.sby@data@pass@@@"
  "inbuf_control_bmc@inbuf.sby@control_bmc@pass@@@"
  "inbuf_data_bmc@inbuf.sby@data_bmc@pass@@@"
  "outbuf_reset@outbuf.sby@reset@pass@@@"
  "outbuf_link@outbuf.sby@link@pass@@@"
  "outbuf_flow@outbuf.sby@flow@pass@@@"
  "outbuf_link_bmc@outbuf.sby@link_bmc@pass@@@"
  "outbuf_flow_bmc@outbuf.sby@flow_bmc@pass@@@"
  "inbuf_bad_reset@inbuf.sby@bad_reset@fail@a_(ready|accept|write)_reset@@"
  "inbuf_no_full_check@inbuf.sby@control@fail@a_(queue|no_overwrite)@fde_inbuf.sv@s/assign space_now    = .*/assign space_now    = 1'b1;/;s/assign space_after  = .*/assign space_after  = 1'b1;/"
  "inbuf_early_commit@inbuf.sby@control@fail@a_(visible|read0_whole|read1_whole)@fde_inbuf.sv@s/if (beat_count == 4'd15) begin/if (beat_count == 4'd14) begin/"
  "inbuf_beat_order@inbuf.sby@data@fail@a_pair_@fde_inbuf.sv@s/read_beat0 = {slot_cycle\[0\], slot_cycle\[4:2\]};/read_beat0 = {slot_cycle[4:2], slot_cycle[0]};/"
  "outbuf_link_no_clear@outbuf.sby@reset@fail@a_link_reset@fde_outbuf.sv@/^      out_link_up  <= 1'b0;\$/d"
  "outbuf_bad_ratio@outbuf.sby@bad_ratio@fail@a_no_full@@"
  "outbuf_room_high@outbuf.sby@link@fail@a_room_high@fde_outbuf.sv@s/CREDIT_BITS'(32) + credit_total_core/CREDIT_BITS'(33) + credit_total_core/"
  "outbuf_no_credit@outbuf.sby@link@fail@a_credit@fde_outbuf.sv@s/(write_pointer_fec != read_pointer) \& (credits != '0)/(write_pointer_fec != read_pointer)/"
  "outbuf_beat_order@outbuf.sby@link@fail@a_order@fde_outbuf.sv@s/\.raddr (read_pointer\[4:0\]),/.raddr (read_pointer[4:0] ^ 5'd1),/"
)

# ONE CHECK
run_check() {
  local name file task expect assertion target edit
  IFS='@' read -r name file task expect assertion target edit <<< "$1"
  local dir=$build/$name
  local job=$dir/job.sby
  mkdir -p "$dir"

  # Source paths are made absolute; a mutated copy replaces one RTL file.
  sed -E "s#^\.\./\.\./(rtl/\S+)\$#$root/\1#; s#^([a-z_0-9]+\.sv)\$#$here/\1#" "$here/$file" > "$job"
  if [ -n "$target" ]; then
    local original
    original=$(grep -E "/$target\$" "$job")
    if [ -z "$original" ] || ! sed "$edit" "$original" > "$dir/$target" || cmp -s "$original" "$dir/$target"; then
      echo "FAIL $name (mutation did not apply)" > "$dir/result"
      return
    fi
    sed -i "s#^$original\$#$target $dir/$target#" "$job"
  fi

  local start=$SECONDS
  timeout -k 10 "$limit" sby -f -d "$dir/work" "$job" "$task" > "$dir/sby.log" 2>&1
  local code=$?
  local took=$((SECONDS - start))
  local status
  status=$(cat "$dir/work/status" 2>/dev/null | awk '{print $1}')
  [ $code -eq 124 ] || [ $code -eq 137 ] && status=TIMEOUT

  if [ "$expect" = pass ]; then
    if [ "$status" = PASS ]; then
      echo "PASS $name (proved, ${took} s)" > "$dir/result"
    else
      echo "FAIL $name (${status:-no status}, ${took} s, see $dir/sby.log)" > "$dir/result"
    fi
  else
    if [ "$status" = FAIL ] && grep -qE "failed assertion [a-z_]+\.$assertion" "$dir/sby.log"; then
      echo "PASS $name (counterexample on $assertion as expected, ${took} s)" > "$dir/result"
    else
      echo "FAIL $name (expected a counterexample on $assertion, got ${status:-no status}, ${took} s)" > "$dir/result"
    fi
  fi
}

# RUN
selected=()
for check in "${checks[@]}"; do
  [[ ${check%%@*} =~ $only ]] && selected+=("$check")
done

for check in "${selected[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_check "$check" &
done
wait

# REPORT
passed=0
failed=0
for check in "${selected[@]}"; do
  name=${check%%@*}
  if [ -f "$build/$name/result" ]; then
    line=$(cat "$build/$name/result")
  else
    line="FAIL $name (no result)"
  fi
  echo "$line"
  case $line in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
