#!/bin/bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/scan_shift.sh [--self-test] NETLIST [LANE_NETLIST]"
  exit 2
fi
netlist=$1
lane_netlist=${2:-}

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
build=${SCAN_SHIFT_BUILD:-build/checks/scan_shift}
mkdir -p "$build"

# Stop with a failure
give_up() {
  echo "scan_shift: FAIL ($1)"
  exit 1
}

# Find the tools, the netlists and the kit's cell models
for tool in iverilog vvp python3 sed timeout; do
  command -v "$tool" > /dev/null || give_up "$tool not found"
done
for file in "$netlist" $lane_netlist; do
  [ -s "$file" ] || give_up "netlist $file not found"
done
cell_files=(
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/empty.v"
)
for file in "${cell_files[@]}"; do
  [ -f "$file" ] || give_up "cell models $file not found"
done
library_options=()
for file in "${cell_files[@]}"; do
  library_options+=(-l "$file")
done

# Trace and shift the chains of one netlist
# Returns 0 on PASS and 1 on FAIL, from the trace or from the simulation.
run_case() {
  local name=$1
  local design=$2
  local lane=$3
  local folder=$build/$name
  mkdir -p "$folder"
  echo "scan_shift: case $name: $design${lane:+ with $lane}"

  # Trace the chains in the netlist
  python3 scripts/scan_trace.py "$folder/chains.txt" "$design" $lane 2>&1 | tee "$folder/trace.log" | sed "s/^/  /"
  if [ "${PIPESTATUS[0]}" -ne 0 ] || ! grep -q "chains of .* written" "$folder/trace.log"; then
    echo "scan_shift: case $name: chains do not trace"
    return 1
  fi

  # Map every Vt flavour onto the RVT models and give the scan flops a delay
  local sources=()
  # The copies are numbered, since both levels' final netlists are final.v
  local file index=0
  for file in "$design" $lane; do
    index=$((index + 1))
    local copy=$folder/${index}_$(basename "$file" .v)_sim.v
    sed -E -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' \
           -e 's/\bSDFH(x[1-4])_ASAP7_75t_R\b/scan_shift_flop_\1/g' "$file" > "$copy"
    sources+=("$copy")
  done
  local defines=()
  if grep -q "^module chasm_frx" "$design"; then
    defines=(-DSCAN_TOP)
    sources+=(models/fakeram_256x128.v)
  fi

  # Compile
  # Icarus reports the cells' specify blocks as unsupported, which costs
  # nothing because the bench gives its own delay to the scan flops.
  echo "scan_shift: case $name: compiling with $(iverilog -V 2>&1 | head -n 1)"
  local started=$SECONDS
  iverilog -g2012 -s scan_shift_tb "${defines[@]}" -o "$folder/sim.vvp" \
    tests/cases/scan_shift_tb.sv "${sources[@]}" "${library_options[@]}" > "$folder/compile.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$folder/sim.vvp" ]; then
    grep -v "sorry:" "$folder/compile.log" | head -20
    echo "scan_shift: case $name: compile error, see $folder/compile.log"
    return 1
  fi
  echo "scan_shift: case $name: compiled in $((SECONDS - started)) s"

  # Shift
  started=$SECONDS
  timeout "${SCAN_SHIFT_TIMEOUT:-3600}" vvp -n "$folder/sim.vvp" +chains="$folder/chains.txt" 2>&1 | tee "$folder/sim.log" | sed "s/^/  /"
  local status=${PIPESTATUS[0]}
  echo "scan_shift: case $name: simulated in $((SECONDS - started)) s"
  if [ "$status" -eq 0 ] && grep -q "^scan_shift: PASS" "$folder/sim.log"; then
    return 0
  fi
  if ! grep -q "^scan_shift: FAIL" "$folder/sim.log"; then
    echo "scan_shift: case $name: no verdict, exit status $status"
  fi
  return 1
}

# Break a copy of the netlist with each bad edit, which must fail
run_bad() {
  local result=0
  local edit
  for edit in tests/cases/scan_shift_bad_*.sed; do
    local name
    name=$(basename "$edit" .sed)
    mkdir -p "$build/$name"
    local broken=$build/$name/$(basename "$netlist")
    sed -f "$edit" "$netlist" > "$broken"
    if cmp -s "$broken" "$netlist"; then
      echo "scan_shift: case $name: $edit changed nothing"
      result=1
      continue
    fi
    if run_case "$name" "$broken" "$lane_netlist"; then
      echo "scan_shift: case $name passed, but a broken chain must fail"
      result=1
    else
      echo "scan_shift: case $name failed as expected"
    fi
  done
  return $result
}

run_case good "$netlist" "$lane_netlist" || give_up "a chain does not shift"
if [ $self_test -eq 1 ]; then
  run_bad || give_up "a broken chain was not caught"
  echo "scan_shift: PASS (every chain shifts, broken chains caught)"
else
  echo "scan_shift: PASS (every chain shifts)"
fi
