#!/bin/bash
# Four-state reset check
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
case "$mode" in
  ""|--bad|--self-test) ;;
  *) echo "usage: scripts/check_reset_x.sh [--bad | --self-test]"; exit 2 ;;
esac

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
build=${RESET_X_BUILD:-build/checks/reset_x}
mkdir -p "$build"

# Stop with a failure
give_up() {
  echo "reset_x: FAIL ($1)"
  exit 1
}

# Find the tools and the kit's cell models
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || give_up "$tool not found"
done

cell_files=(
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
)
for file in "${cell_files[@]}"; do
  [ -f "$file" ] || give_up "cell models $file not found"
done

# Compile the bench with the RTL, the SRAM model and the kit's cells
# The kit's files are read as libraries, so only the ICG, the held-high
# flip-flop and the test-mode buffer are taken from them. Icarus reports their specify blocks as unsupported, which
# costs nothing here because the bench uses no cell delays.
rtl_files=$(python3 flow/design_files.py designs/chasm_frx.json) || give_up "no file list"
echo "reset_x: compiling with $(iverilog -V 2>&1 | head -n 1) into $build"
library_options=()
for file in "${cell_files[@]}"; do
  library_options+=(-l "$file")
done
iverilog -g2012 -s reset_x_tb -o "$build/reset_x.vvp" \
  tests/cases/reset_x_tb.sv $rtl_files models/fakeram_256x128.v "${library_options[@]}" \
  > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$build/reset_x.vvp" ]; then
  grep -v "sorry: constant selects" "$build/compile.log" | head -20
  give_up "compile error, see $build/compile.log"
fi
echo "reset_x: compiled, $(grep -c "" "$build/compile.log") lines of warnings in $build/compile.log"

# Run one case
# Returns 0 on PASS, 1 on a FAIL found by the bench, 2 on a run without a verdict.
run_case() {
  local name=$1
  shift
  local log=$build/$name.log
  echo "reset_x: case $name ($*)"
  timeout 600 vvp -n "$build/reset_x.vvp" "$@" 2>&1 | tee "$log" | sed "s/^/  /"
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ] && grep -q "^reset_x: PASS" "$log" && ! grep -q "^ERROR:" "$log"; then
    return 0
  fi
  if grep -q "^reset_x: FAIL" "$log"; then
    return 1
  fi
  if grep -q "^ERROR:" "$log"; then
    echo "reset_x: case $name: assertion failed in the RTL"
    return 1
  fi
  echo "reset_x: case $name: no verdict, exit status $status"
  return 2
}

# Run the specified minimum reset lengths
run_good() {
  run_case minimum +lane_reset_cycles=16 +ring_reset_cycles=8
  local status=$?
  if [ $status -eq 0 ]; then
    echo "reset_x: case minimum passed"
  else
    echo "reset_x: case minimum failed"
  fi
  return $status
}

# Run resets that no clock edge sees, each domain alone, which must fail
run_bad() {
  local result=0
  local name
  local status
  for name in lane ring; do
    run_case "short_$name" "+${name}_reset_cycles=0"
    status=$?
    if [ $status -eq 1 ]; then
      echo "reset_x: case short_$name failed as expected"
    elif [ $status -eq 0 ]; then
      echo "reset_x: case short_$name passed, but a reset that no edge sees must fail"
      result=1
    else
      echo "reset_x: case short_$name did not run to a verdict"
      result=1
    fi
  done
  return $result
}

case "$mode" in
  "")
    run_good || give_up "control outputs unknown after the minimum reset"
    echo "reset_x: PASS"
    ;;
  --bad)
    run_bad || give_up "the shortened resets were not caught"
    echo "reset_x: PASS (the shortened resets were caught)"
    ;;
  --self-test)
    run_good || give_up "control outputs unknown after the minimum reset"
    run_bad || give_up "the shortened resets were not caught"
    echo "reset_x: PASS (minimum reset clean, shortened resets caught)"
    ;;
esac
