#!/bin/bash
# Proof that the hold buffer's SRAM wrapper keeps the macro idle in scan shift
#
# The scan_shift SDC sets the SRAM inputs free of hold checks, because ce_in
# is low while scan_en is high. This script proves in Yosys's SAT solver that
# the wire on the macro's ce_in pin is 0 for every input with scan_en at 1,
# on the wrapper of rtl/top and on a copy broken by
# tests/cases/sram_idle_bad.sed, whose proof must fail.
#
# Usage: formal/sram_idle.sh
set -u -o pipefail
cd "$(dirname "$0")/.."

work=${SRAM_IDLE_BUILD:-build/formal/sram_idle}
mkdir -p "$work"
command -v yosys > /dev/null || { echo "sram_idle: FAIL (yosys not found)"; exit 1; }

# The macro is a black box: only its ce_in connection counts
cat > "$work/macro.v" <<'STUB'
(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in,
                        input [127:0] wd_in, input clk, input ce_in);
endmodule
STUB

# Prove on one copy of the wrapper; returns 0 when the proof holds
prove() {
  local source=$1 log=$2
  yosys -p "read_verilog $work/macro.v; read_slang $source; hierarchy -top frx_sram_256x128; proc; opt_clean;
            select -assert-count 1 c:u_macro %x:+[ce_in] w:macro_enable %i;
            sat -ignore_unknown_cells -set scan_en 1 -prove macro_enable 0 -verify" > "$log" 2>&1 &&
    grep -q "SAT proof finished - no model found: SUCCESS" "$log"
}

if ! prove rtl/top/frx_sram_256x128.sv "$work/good.log"; then
  echo "sram_idle: FAIL (ce_in can be high in scan shift, see $work/good.log)"
  exit 1
fi
echo "sram_idle: ce_in is 0 whenever scan_en is 1"

sed -f tests/cases/sram_idle_bad.sed rtl/top/frx_sram_256x128.sv > "$work/bad.sv"
if cmp -s "$work/bad.sv" rtl/top/frx_sram_256x128.sv; then
  echo "sram_idle: FAIL (tests/cases/sram_idle_bad.sed changed nothing)"
  exit 1
fi
if prove "$work/bad.sv" "$work/bad.log"; then
  echo "sram_idle: FAIL (the broken wrapper passed, see $work/bad.log)"
  exit 1
fi
if ! grep -q "SAT proof finished - model found: FAIL" "$work/bad.log"; then
  echo "sram_idle: FAIL (the broken wrapper's proof did not end with a counterexample, see $work/bad.log)"
  exit 1
fi
echo "sram_idle: PASS (the broken wrapper's proof fails with a counterexample)"
