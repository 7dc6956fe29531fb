#!/bin/bash
# Flat timing, clock and crossing checks
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
case "$mode" in
  ""|--self-test) ;;
  *) echo "usage: scripts/flat_checks.sh [--self-test]"; exit 2 ;;
esac

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
THREADS=${THREADS:-4}
OUT=${OUT:-build/checks/flat}
LANE_RUN=${LANE_RUN:-build/signoff/frx_lane}
TOP_RUN=${TOP_RUN:-build/signoff/chasm_frx}
LANE_NETLIST=${LANE_NETLIST:-$LANE_RUN/layout/final.v}
TOP_NETLIST=${TOP_NETLIST:-$TOP_RUN/layout/final.v}
LANE_SPEF_SS=${LANE_SPEF_SS:-$LANE_RUN/parasitics/SS.spef}
LANE_SPEF_FF=${LANE_SPEF_FF:-$LANE_RUN/parasitics/FF.spef}
TOP_SPEF_SS=${TOP_SPEF_SS:-$TOP_RUN/parasitics/SS.spef}
TOP_SPEF_FF=${TOP_SPEF_FF:-$TOP_RUN/parasitics/FF.spef}
LANE_INSTANCES=${LANE_INSTANCES:-u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
SESSION_TIMEOUT=${SESSION_TIMEOUT:-3600}
mkdir -p "$OUT"

# Stop with a failure
give_up() {
  echo "flat: FAIL ($1)"
  exit 1
}

# Find the tool and the inputs
for tool in sta timeout; do
  command -v "$tool" > /dev/null || give_up "$tool not found"
done
for file in "$LANE_NETLIST" "$TOP_NETLIST"; do
  [ -s "$file" ] || give_up "netlist $file not found"
done
for file in "$LANE_SPEF_SS" "$LANE_SPEF_FF" "$TOP_SPEF_SS" "$TOP_SPEF_FF"; do
  [ "$file" = none ] || [ -s "$file" ] || give_up "parasitics $file not found"
done
echo "flat: lane $LANE_NETLIST, top $TOP_NETLIST, instances $LANE_INSTANCES"

# Run one sta session of a corner and a mode
# Returns 0 when every figure met its limit, 1 on a miss, 2 on a session that did not finish.
run_session() {
  local corner=$1 session_mode=$2 checks=$3 bad=${4:-}
  local lane_spef top_spef log=$OUT/${corner}_${session_mode}${bad:+_bad}.log
  lane_spef=LANE_SPEF_$corner
  top_spef=TOP_SPEF_$corner
  echo "flat: session $session_mode at $corner, log in $log"
  CORNER=$corner MODE=$session_mode CHECKS=$checks OUT=$OUT BAD=$bad \
    LANE_NETLIST=$LANE_NETLIST TOP_NETLIST=$TOP_NETLIST LANE_INSTANCES=$LANE_INSTANCES \
    LANE_SPEF=${!lane_spef} TOP_SPEF=${!top_spef} \
    timeout "$SESSION_TIMEOUT" sta -no_init -no_splash -threads "$THREADS" -exit scripts/flat_sta.tcl \
    2>&1 | tee "$log" | grep -v "^flat: u_lane. has"
  local status=${PIPESTATUS[0]}
  if ! grep -q "^flat: done" "$log"; then
    echo "flat: session $session_mode at $corner did not finish, exit status $status"
    return 2
  fi
  [ "$status" -eq 0 ] && ! grep -q " MISS" "$log" && return 0
  return 1
}

# Compare the figures before and after the bad edits
# Slack must fall and every other figure rise, and each must be judged a miss.
check_bad_edits() {
  local log=$1
  shift
  local result=0 key before after line
  for key in "$@"; do
    before=$(sed -n '/^flat: bad edits/q;p' "$log" | awk -v key="$key" '$1 == key { print $2 }')
    line=$(sed -n '/^flat: bad edits/,$p' "$log" | awk -v key="$key" '$1 == key')
    after=$(echo "$line" | awk '{ print $2 }')
    if [ -z "$before" ] || [ -z "$after" ]; then
      echo "flat: self-test: $key not printed before and after the bad edits"
      result=1
      continue
    fi
    if ! echo "$line" | grep -q " MISS"; then
      echo "flat: self-test: $key $after passed after the bad edits"
      result=1
    elif ! awk -v key="$key" -v before="$before" -v after="$after" \
           'BEGIN { exit !(key ~ /^flat_timing/ ? after < before : after > before) }'; then
      echo "flat: self-test: $key moved from $before to $after, the wrong way"
      result=1
    else
      echo "flat: self-test: $key $before before, $after after the bad edits, caught"
    fi
  done
  return $result
}

if [ "$mode" = --self-test ]; then
  run_session SS func "flat_timing clock_tree crossing_arrival" tests/cases/flat_bad_edits.tcl
  [ $? -eq 2 ] && give_up "the self-test session did not finish"
  check_bad_edits "$OUT/SS_func_bad.log" \
    flat_split_nets_ss_func_count flat_timing_setup_ss_func_ps flat_timing_hold_ss_func_ps \
    clock_skew_clk_lane_ss_ps clock_skew_clk_flit_ss_ps clock_skew_clk_dec_ss_ps clock_skew_clk_ring_ss_ps \
    clock_insertion_clk_lane_ss_ps clock_insertion_clk_flit_ss_ps clock_insertion_clk_dec_ss_ps \
    crossing_arrival_ss_ps || give_up "a bad edit was not caught"
  echo "flat: PASS (every bad edit caught)"
  exit 0
fi

# Run both corners in both modes, with the clock checks in the functional mode
result=0
for corner in SS FF; do
  for session_mode in func scan_shift; do
    checks=flat_timing
    [ "$session_mode" = func ] && checks="flat_timing clock_tree crossing_arrival"
    run_session "$corner" "$session_mode" "$checks"
    status=$?
    [ $status -gt $result ] && result=$status
  done
done

# Summarize the figures and notes
logs=("$OUT"/SS_func.log "$OUT"/SS_scan_shift.log "$OUT"/FF_func.log "$OUT"/FF_scan_shift.log)
echo "flat: figures"
cat "${logs[@]}" 2> /dev/null | grep -E "^[a-z0-9_]+_(ps|count) " | sed "s/^/  /"
cat "${logs[@]}" 2> /dev/null | grep "^note" | sort -u | sed "s/^/  /"
misses=$(cat "${logs[@]}" 2> /dev/null | grep -c " MISS")
if [ $result -eq 2 ]; then
  give_up "a session did not finish"
fi
if [ "$TOP_SPEF_SS" = none ] || [ "$TOP_SPEF_FF" = none ] || [ "$LANE_SPEF_SS" = none ] || [ "$LANE_SPEF_FF" = none ]; then
  give_up "$misses misses, and a level was timed without parasitics"
fi
[ $result -ne 0 ] && give_up "$misses misses"
echo "flat: PASS"
