#!/usr/bin/env bash
# Runs the formal proofs of the FIFO crossings, their reach runs and the runs that must fail.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${FORMAL_BUILD_DIR:-${TMPDIR:-/tmp}/fde-formal}
limit=${FORMAL_TIME_LIMIT:-900}
jobs=${FORMAL_JOBS:-3}
only=${FORMAL_ONLY:-.}                # regular expression on the check names

if ! command -v sby > /dev/null; then
  echo "FAIL sby not found"
  echo "0 passed, 1 failed"
  exit 1
fi

rm -rf "$build"
mkdir -p "$build"

# CHECK LIST
# name @ sby file @ task @ expected @ assertion @ limit in s @ file to mutate @ sed expression
# A check expected to pass must be proved. A reach check must find a trace that breaks its
# r_ assertion. A check expected to fail must find a trace on the named assertion.
checks=(
  "outbuf_room_chain@outbuf.sby@room_chain@pass@@@@"
  "inbuf_control@inbuf.sby@control@pass@@@@"
  "inbuf_data@inbuf.sby@data@pass@@@@"
  "outbuf_bad_ratio@outbuf.sby@bad_ratio@fail@a_no_full@300@@"
  "outbuf_pointer@outbuf.sby@pointer@pass@@@@"
  "outbuf_beat_order@outbuf.sby@mutant_order@fail@a_order@@fde_outbuf.sv@s/\.raddr   (read_pointer\[4:0\]),/.raddr   (read_pointer[4:0] ^ 5'd1),/"
  "outbuf_reach_picked@outbuf.sby@reach_picked@reach@r_picked@@@"
  "outbuf_room_flags@outbuf.sby@room_flags@pass@@@@"
  "outbuf_reach_port@outbuf.sby@reach_port@reach@r_port_close@@@"
  "outbuf_credit_leak@outbuf.sby@mutant_credit@fail@h_credit_(reads|left)@@fde_outbuf.sv@s/credits <= credits + CREDIT_BITS'(credit_take) - CREDIT_BITS'(read_enable);/credits <= credits + CREDIT_BITS'(credit_take);/"
  "inbuf_binary_pointer@inbuf.sby@mutant_control@fail@a_(visible|read0_whole|read1_whole|queue)@@fde_inbuf.sv@s/write_gray   <= to_gray(write_unit);/write_gray   <= write_unit;/"
  "inbuf_beat_order@inbuf.sby@mutant_data@fail@a_pair_[a-z]+@@fde_inbuf.sv@s/read_beat0 = {slot_cycle\[0\], slot_cycle\[4:2\]};/read_beat0 = {slot_cycle[4:2], slot_cycle[0]};/"
  "outbuf_order@outbuf.sby@order@pass@@@@"
  "outbuf_room_reserved@outbuf.sby@room_reserved@pass@@@@"
  "outbuf_room_floor@outbuf.sby@room_floor@pass@@@@"
  "outbuf_room_bound@outbuf.sby@room_bound@pass@@@@"
  "outbuf_room_high@outbuf.sby@room_high@pass@@@@"
  "outbuf_room_low@outbuf.sby@room_low@pass@@@@"
  "outbuf_reset@outbuf.sby@reset@pass@@@@"
  "outbuf_credit@outbuf.sby@credit@pass@@@@"
  "outbuf_count@outbuf.sby@count@pass@@@@"
  "outbuf_account@outbuf.sby@account@pass@@@@"
  "outbuf_flow_seen@outbuf.sby@flow_seen@pass@@@@"
  "outbuf_rate@outbuf.sby@rate@pass@@@@"
  "outbuf_rate_grant@outbuf.sby@rate_grant@pass@@@@"
  "outbuf_flow@outbuf.sby@flow@pass@@300@@"
  "inbuf_reset@inbuf.sby@reset@pass@@@@"
  "inbuf_halves@inbuf.sby@halves@pass@@@@"
  "inbuf_pointers@inbuf.sby@pointers@pass@@@@"
  "outbuf_reach_credit@outbuf.sby@reach_credit@reach@r_credit@@@"
  "outbuf_reach_fill@outbuf.sby@reach_fill@reach@r_fill@@@"
  "outbuf_reach_alone@outbuf.sby@reach_alone@reach@r_alone@@@"
  "outbuf_reach_shown@outbuf.sby@reach_shown@reach@r_shown@@@"
  "outbuf_reach_release@outbuf.sby@reach_release@reach@r_release@@@"
  "outbuf_reach_room@outbuf.sby@reach_room@reach@r_room_low@@@"
  "outbuf_reach_flow@outbuf.sby@reach_flow@reach@r_flow@@@"
  "outbuf_reach_unseen@outbuf.sby@reach_unseen@reach@r_unseen@@@"
  "outbuf_reach_held@outbuf.sby@reach_held@reach@r_held@@@"
  "inbuf_reach_port@inbuf.sby@reach_port@reach@r_port_close@@@"
  "inbuf_reach_block@inbuf.sby@reach_block@reach@r_block_read@@@"
  "inbuf_reach_second@inbuf.sby@reach_second@reach@r_second_unit@@@"
  "inbuf_reach_pair@inbuf.sby@reach_pair@reach@r_pair_high@@@"
  "inbuf_reach_packet@inbuf.sby@reach_packet@reach@r_packet_beat@@@"
  "inbuf_reach_drained@inbuf.sby@reach_drained@reach@r_drained@@@"
  "inbuf_reach_fe_alone@inbuf.sby@reach_fe_alone@reach@r_fe_alone@@@"
  "outbuf_link_no_clear@outbuf.sby@mutant_reset@fail@a_link_(reset|core)@@fde_outbuf.sv@/^      out_link_up  <= 1'b0;\$/d"
  "outbuf_binary_pointer@outbuf.sby@mutant_pointer@fail@h_pointer_[a-z_]+@@fde_outbuf.sv@s/write_gray     <= to_gray6(write_pointer);/write_gray     <= write_pointer;/"
  "outbuf_no_credit@outbuf.sby@mutant_count@fail@a_credit@@fde_outbuf.sv@s/(write_pointer_fec != read_pointer) \& (credits != '0)/(write_pointer_fec != read_pointer) \& ((credits != '0) | read_tag)/"
  "outbuf_release_lost@outbuf.sby@mutant_account@fail@h_account_true@@fde_outbuf.sv@s/reserved_total + CREDIT_BITS'(reserve) - CREDIT_BITS'(release_beats)/reserved_total + CREDIT_BITS'(reserve)/"
  "outbuf_room_over@outbuf.sby@mutant_room@fail@a_room_high@@fde_outbuf.sv@s/CREDIT_BITS'(32) + credit_total_core/CREDIT_BITS'(33) + credit_total_core/"
  "outbuf_read_copy_late@outbuf.sby@mutant_flow@fail@h_flow_unseen@@fde_outbuf.sv@s/read_gray   <= to_gray6(read_pointer);/if (read_pointer[2:0] == 3'd0) read_gray <= to_gray6(read_pointer);/"
  "outbuf_second_credit@outbuf.sby@mutant_rate@fail@h_rate_(held|keep)@@fde_outbuf.sv@s/(write_pointer_fec != read_pointer) \& (credits != '0)/(write_pointer_fec != read_pointer) \& (credits > CREDIT_BITS'(1))/"
  "outbuf_room_ahead@outbuf.sby@mutant_rate_grant@fail@h_rate_(flags|grant|order|past)@@fde_outbuf.sv@s/CREDIT_BITS'(32) + credit_total_core/CREDIT_BITS'(33) + credit_total_core/"
  "inbuf_bad_reset@inbuf.sby@mutant_reset@fail@a_ready_(edge|core)@@@"
  "inbuf_no_full_check@inbuf.sby@mutant_control@fail@a_(queue|no_overwrite)@@fde_inbuf.sv@s/assign space_now    = .*/assign space_now    = 1'b1;/;s/assign space_after  = .*/assign space_after  = 1'b1;/"
  "inbuf_early_commit@inbuf.sby@mutant_control@fail@a_(visible|read0_whole|read1_whole)@@fde_inbuf.sv@s/if (beat_count == 4'd15) begin/if (beat_count == 4'd14) begin/"
)

# ONE CHECK
run_check() {
  local name file task expect assertion check_limit target edit
  IFS='@' read -r name file task expect assertion check_limit target edit <<< "$1"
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
  timeout -k 10 "${check_limit:-$limit}" sby -f -d "$dir/work" "$job" "$task" > "$dir/sby.log" 2>&1
  local code=$?
  local took=$((SECONDS - start))
  local status
  status=$(awk '{print $1}' "$dir/work/status" 2>/dev/null)
  if [ $code -eq 124 ] || [ $code -eq 137 ]; then
    status=TIMEOUT
  fi
  local step
  step=$(grep -oE "failed assertion [a-z_]+\.[a-z0-9_]+ .* step [0-9]+" "$dir/sby.log" | grep -oE "[0-9]+\$" | head -n 1)

  case $expect in
    pass)
      if [ "$status" = PASS ]; then
        echo "PASS $name (proved, ${took} s)" > "$dir/result"
      else
        echo "FAIL $name (${status:-no status}, ${took} s, see $dir/sby.log)" > "$dir/result"
      fi
      ;;
    reach)
      if [ "$status" = FAIL ] && grep -qE "failed assertion [a-z_]+\.$assertion " "$dir/sby.log"; then
        echo "PASS $name (reached at step ${step:-0}, ${took} s)" > "$dir/result"
      else
        echo "FAIL $name (not reached: ${status:-no status}, ${took} s)" > "$dir/result"
      fi
      ;;
    *)
      if [ "$status" = FAIL ] && grep -qE "failed assertion [a-z_]+\.$assertion " "$dir/sby.log"; then
        echo "PASS $name (counterexample on $assertion at step ${step:-0}, ${took} s)" > "$dir/result"
      else
        echo "FAIL $name (expected a counterexample on $assertion, got ${status:-no status}, ${took} s)" > "$dir/result"
      fi
      ;;
  esac
}

# RUN
selected=()
for check in "${checks[@]}"; do
  [[ ${check%%@*} =~ $only ]] && selected+=("$check")
done

start=$SECONDS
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

echo "wall time $((SECONDS - start)) s with $jobs jobs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
