#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build/top}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"
passed=0
failed=0

# BUILD
# The register file needs the clock gate cell, so the kit's functional cell
# models are read as a library. A port left unconnected fails the build,
# because the other lint warnings are off.
build() {
  name=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    -Wwarn-PINMISSING -Werror-PINMISSING \
    --x-assign unique --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module "$name" -Mdir "$out/obj_$name" "$@" >"$out/$name.build.log" 2>&1 || { echo "BUILD FAIL $name"; exit 1; }
}

# RUN
# Each seed draws other clock phases and another random start state.
run() {
  name=$1
  seed=$2
  log=$out/$name.seed$seed.log
  "$out/obj_$name/V$name" +verilator+rand+reset+2 +verilator+seed+"$seed" >"$log" 2>&1 || true
  if grep -q "^PASS $name" "$log" && ! grep -q "%Error" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(PASS|FAIL)" "$log" | sed "s/^/seed $seed: /"
}

cd "$root"
build tb_sram rtl/fbc_clock_gate.sv rtl/fbc_sram_512x32.sv rtl/fbc_sram_256x32.sv \
  tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" tests/unit/top/tb_sram.sv
build tb_regs rtl/fbc_pkg.sv rtl/fbc_sync.sv rtl/fbc_reset_sync.sv rtl/fbc_clock_gate.sv \
  rtl/fbc_regs_bank.sv rtl/fbc_regs.sv -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" \
  tests/unit/top/tb_regs.sv

run tb_sram 1
for seed in 1 2 3 4 5 6 7 8; do
  run tb_regs "$seed"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
