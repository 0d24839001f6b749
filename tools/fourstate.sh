#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
files=${1:-rtl/files.f}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
out=$root/build/fourstate
mkdir -p "$out"
cd "$root"

# The testbench binds its gate checker into the wrapper, so a clock-gate cell
# placed anywhere else would go unchecked.
stray=$(grep -l -E "sky130_fd_sc_hd__s?dlclkp" $(cat "$files") | grep -v "/fbc_clock_gate\.sv$" || true)
if [ -n "$stray" ]; then
  echo "FOURSTATE FAIL, clock-gate cells outside fbc_clock_gate in: $stray"
  exit 1
fi

poppy sim --timescale 1ns/1ps --top fbc_fourstate_tb --seed 1 \
  -DFUNCTIONAL -DUNIT_DELAY= \
  -f "$files" \
  tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" \
  tests/fourstate/fbc_gate_check.sv tests/fourstate/fbc_fourstate_tb.sv 2>&1 | tee "$out/fourstate.log" | grep -v "warning:"
grep -q "^FOURSTATE PASS" "$out/fourstate.log"
