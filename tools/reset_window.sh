#!/bin/bash
# Builds a fix revision's bench from a copy with eco/tb_window.patch applied
# and runs its core_reset_window test (review row P4).
# usage: tools/reset_window.sh COPY DESIGN_JSON SOURCE_PREFIX OUT
set -e
copy=$1
design=$2
prefix=$3
out=$4
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

design_key() {
  python3 -c "import json, sys; value = json.load(open('$design'))$1; print('\n'.join(value) if isinstance(value, list) else value)"
}

# The design's RTL and bench, read from the patched copy in place of the
# fix revision's own sources.
rtl=$(design_key "['files']" | sed "s|^$prefix/|$copy/|")
bench=$(design_key "['bench']['files']" | sed "s|^$prefix/|$copy/|")
top=$(design_key "['bench']['top']")
period=$(design_key "['clocks'][0]['period_ns']")
for file in $rtl $bench; do
  [ -f "$file" ] || { echo "reset window: $file is missing"; exit 1; }
done
grep -q "core_reset_window" $bench || { echo "reset window: the bench has no core_reset_window test"; exit 1; }

poppy verilate --binary --timing --timescale 1ns/1ps -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTITOP --x-assign unique --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module "$top" -Mdir "$out/obj" $rtl tests/models/*.v $bench \
  -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" >"$out/build.log" 2>&1 \
  || { echo "reset window: build failed, see $out/build.log"; exit 1; }

log=$out/run.log
status=0
"$out/obj/V$top" +verilator+seed+1 +test=core_reset_window +seed=13 +period_ns="$period" >"$log" 2>&1 || status=$?
grep "^core reset window: [a-z ]*: " "$log" || true
grep -E "core reset window: .*(reads|did not)" "$log" | grep -v "offset .* ns, core_live" | head -5 || true
last=$(grep -v -e '^- ' -e '^$' "$log" | tail -1)
if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "%Error" -e "BENCH FAIL" "$log"; then
  echo "RESET WINDOW PASS: $(grep -c 'core reset window: offset' "$log") offsets, see $log"
else
  echo "RESET WINDOW FAIL: exit $status, last line '$last', see $log"
  exit 1
fi
