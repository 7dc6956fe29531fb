#!/bin/bash
# Decision latency from the bench's workload run
set -uo pipefail
cd "$(dirname "$0")/.."

limit=36
mode=${1:-}

# Stop with a failure
give_up() {
  echo "decision_latency: FAIL ($1)"
  exit 1
}

# Judge one workload log
# Returns 0 within the limit, 1 over it, 2 when the log gives no figure.
judge() {
  local log=$1
  echo "decision_latency: reading $log"
  if [ ! -s "$log" ]; then
    echo "decision_latency: $log not found or empty"
    return 2
  fi
  if ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
    echo "decision_latency: the workload run did not pass"
    return 2
  fi
  local figures
  figures=$(awk '$1 == "FIGURE" && $2 == "decision_latency_ns" { print $3 }' "$log")
  if [ -z "$figures" ]; then
    echo "decision_latency: no FIGURE decision_latency_ns line"
    return 2
  fi
  if echo "$figures" | grep -qvE '^[0-9]+(\.[0-9]+)?$'; then
    echo "decision_latency: unreadable figure: $(echo "$figures" | tr '\n' ' ')"
    return 2
  fi

  # Take the worst figure that the run printed
  local worst
  worst=$(echo "$figures" | sort -g | tail -n 1)
  if awk -v worst="$worst" -v limit="$limit" 'BEGIN { exit !(worst <= limit) }'; then
    echo "decision_latency_ns $worst  limit <= $limit  ok"
    return 0
  fi
  echo "decision_latency_ns $worst  limit <= $limit  MISS"
  return 1
}

case "$mode" in
  --self-test)
    for case_file in tests/cases/decision_latency_slow.txt tests/cases/decision_latency_missing.txt; do
      judge "$case_file"
      status=$?
      [ $status -eq 0 ] && give_up "$case_file passed"
      echo "decision_latency: $case_file failed as expected"
    done
    echo "decision_latency: PASS (both bad logs failed)"
    ;;
  "")
    # Take the whole sign-off run's workload log, else the newest that signoff has kept
    log=${BENCH_LOG:-build/signoff/chasm_frx/bench/run.test=workload.log}
    if [ -z "${BENCH_LOG:-}" ] && [ ! -f "$log" ]; then
      log=$(ls -t build/signoff/*/bench/run.test=workload.log 2> /dev/null | head -n 1)
    fi
    [ -n "$log" ] || give_up "no build/signoff/*/bench/run.test=workload.log; run make bench first"
    judge "$log"
    status=$?
    [ $status -eq 2 ] && give_up "no figure in $log"
    [ $status -eq 1 ] && give_up "over the limit"
    echo "decision_latency: PASS"
    ;;
  *)
    echo "usage: scripts/decision_latency.sh [--self-test]"
    exit 2
    ;;
esac
