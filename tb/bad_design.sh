#!/bin/bash
# Testbench against faulty designs
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tb/bad_design.sh PATCH | --all"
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
  local rtl_files
  rtl_files=$(python3 flow/design_files.py designs/chasm_frx.json | tr ' ' '\n' | sed "s#^#$build/#" | tr '\n' ' ')
  local library_options=()
  for file in "${cell_files[@]}"; do
    library_options+=(-v "$file")
  done
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
         -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" \
         --output-groups "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
         --Mdir "$build/obj" --top-module chasm_frx_tb -o bench \
         -Itb -I"$build/rtl/common" -I"$build/rtl/lane" -I"$build/rtl/top" \
         tb/frx_tb_pkg.sv tb/chasm_frx_tb.sv $rtl_files models/fakeram_256x128.v "${library_options[@]}" \
         > "$build/build.log" 2>&1; then
    echo "bad_design: $name: build failed, see $build/build.log"
    return 1
  fi

  echo "bad_design: $name: run $plusargs"
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/bench" $plusargs +period_ns=1 > "$build/run.log" 2>&1
  if grep -q "BENCH FAIL" "$build/run.log"; then
    echo "bad_design: $name: caught, $(grep -m 1 "^ERROR" "$build/run.log")"
    return 0
  fi
  if grep -q "^BENCH PASS" "$build/run.log"; then
    echo "bad_design: $name: MISSED, the bench passes on the faulty design"
  else
    echo "bad_design: $name: no verdict, see $build/run.log"
  fi
  return 1
}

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
