#!/bin/sh
# Builds and runs the scanout frame-buffer flag bench in the simulator at one thread.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/dec}
mkdir -p "$build"
cd "$root"
verilator --binary --timing -j 1 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_scanout -Mdir "$build/obj_tb_scanout" rtl/fbc_pkg.sv rtl/fbc_scanout.sv \
  tests/unit/dec/tb_scanout.sv > "$build/tb_scanout.build.log" 2>&1 || { tail -30 "$build/tb_scanout.build.log"; exit 1; }
"$build/obj_tb_scanout/Vtb_scanout" > "$build/tb_scanout.log"
grep -E "^(PASS|FAIL)" "$build/tb_scanout.log"
grep -q "^PASS tb_scanout" "$build/tb_scanout.log"
