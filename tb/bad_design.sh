#!/bin/bash
# Testbench against faulty designs
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tb/bad_design.sh PATCH | --all | --open"
  echo "  --open runs the bench's open runs on the RTL as it stands, each a listed miss while it fails"
  echo "  JOBS=N sets the build jobs (default 1), BAD_DESIGN_BUILD the folder (default build/bad_design)"
  exit 2
}
[ $# -eq 1 ] || usage

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
jobs=${JOBS:-1}
build_root=${BAD_DESIGN_BUILD:-build/bad_design}

# Stop with a failure
give_up() {
  echo "bad_design: FAIL ($1)"
  exit 1
}

# Find the tools and the kit's cell models
for tool in verilator make patch python3 timeout; do
  command -v "$tool" > /dev/null || give_up "$tool not found"
done
cell_files=(
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
)
for file in "${cell_files[@]}"; do
  [ -f "$file" ] || give_up "cell models $file not found"
done

# Build the bench on the RTL in a folder
build_bench() {
  local build=$1
  local rtl=$2
  local rtl_files
  rtl_files=$(python3 flow/design_files.py designs/chasm_frx.json | tr ' ' '\n' | sed "s#^rtl/#$rtl/#" | tr '\n' ' ')
  local library_options=()
  for file in "${cell_files[@]}"; do
    library_options+=(-v "$file")
  done
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
         -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" \
         --output-groups "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
         --Mdir "$build/obj" --top-module chasm_frx_tb -o bench \
         -Itb -I"$rtl/common" -I"$rtl/lane" -I"$rtl/top" \
         tb/frx_tb_pkg.sv tb/chasm_frx_tb.sv $rtl_files models/fakeram_256x128.v "${library_options[@]}" \
         > "$build/build.log" 2>&1; then
    echo "bad_design: build failed, see $build/build.log"
    return 1
  fi
}

# Patch a copy of the RTL, build the bench on it and run the patch's own run
# Returns 0 when the bench fails on the faulty design, as it must.
check_patch() {
  local patch_file=$1
  local name
  name=$(basename "$patch_file" .patch)
  local build=$build_root/$name
  local plusargs
  plusargs=$(sed -n 's/^Run: //p' "$patch_file" | head -n 1)
  if [ -z "$plusargs" ]; then
    echo "bad_design: $name: no 'Run:' line in $patch_file"
    return 1
  fi

  echo "bad_design: $name: patching a copy of rtl/ in $build"
  rm -rf "$build"
  mkdir -p "$build"
  cp -r rtl "$build/rtl"
  if ! patch -s -p1 -d "$build" < "$patch_file"; then
    echo "bad_design: $name: the patch does not apply"
    return 1
  fi

  echo "bad_design: $name: building the bench"
  build_bench "$build" "$build/rtl" || return 1

  echo "bad_design: $name: run $plusargs"
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/bench" $plusargs +period_ns=1 > "$build/run.log" 2>&1
  if grep -q "BENCH FAIL" "$build/run.log"; then
    echo "bad_design: $name: caught, $(grep -m 1 "^ERROR" "$build/run.log")"
    return 0
  fi
  # An assertion in the RTL stops the simulation before the bench's verdict
  if grep -q "Assertion failed" "$build/run.log"; then
    echo "bad_design: $name: caught by an assertion, $(grep -m 1 "Assertion failed" "$build/run.log")"
    return 0
  fi
  if grep -q "^BENCH PASS" "$build/run.log"; then
    echo "bad_design: $name: MISSED, the bench passes on the faulty design"
  else
    echo "bad_design: $name: no verdict, see $build/run.log"
  fi
  return 1
}

# Run the open runs on the RTL as it stands
# A run here checks a rule that the design does not meet yet. It stays out of
# the bench's sign-off list, which must pass, and is reported as a miss.
if [ "$1" = "--open" ]; then
  open_runs=()
  if [ ${#open_runs[@]} -eq 0 ]; then
    echo "bad_design: PASS (no open runs)"
    exit 0
  fi
  build=$build_root/open
  rm -rf "$build"
  mkdir -p "$build"
  echo "bad_design: building the bench on rtl/ in $build"
  build_bench "$build" rtl || give_up "bench build"
  failed=0
  for plusargs in "${open_runs[@]}"; do
    echo "bad_design: open run $plusargs"
    log=$build/run.${plusargs#+test=}.log
    # shellcheck disable=SC2086
    timeout 600 "$build/obj/bench" $plusargs +period_ns=1 > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log"; then
      echo "bad_design: $plusargs passes"
    else
      echo "bad_design: $plusargs MISS, $(grep -c "^ERROR" "$log") errors, the first: $(grep -m 1 "^ERROR" "$log")"
      failed=$((failed + 1))
    fi
  done
  if [ "$failed" -ne 0 ]; then
    echo "bad_design: FAIL ($failed of ${#open_runs[@]} open runs fail on the RTL)"
    exit 1
  fi
  echo "bad_design: PASS (${#open_runs[@]} open runs pass on the RTL)"
  exit 0
fi

# Run one patch or every patch in tests/cases
if [ "$1" = "--all" ]; then
  patches=(tests/cases/bench_*.patch)
  [ -f "${patches[0]}" ] || give_up "no tests/cases/bench_*.patch"
else
  [ -f "$1" ] || give_up "$1 not found"
  patches=("$1")
fi

missed=0
for patch_file in "${patches[@]}"; do
  check_patch "$patch_file" || missed=$((missed + 1))
done

if [ "$missed" -ne 0 ]; then
  echo "bad_design: FAIL ($missed of ${#patches[@]} faulty designs not caught)"
  exit 1
fi
echo "bad_design: PASS (${#patches[@]} faulty designs caught)"
