#!/bin/bash
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
out=${BUILD:-$root/build/gate_rule}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
jobs=${GATE_RULE_JOBS:-3}
[ "$jobs" -le 4 ] || jobs=4
mkdir -p "$out"
cd "$root"
passed=0
failed=0

design_key() {
  python3 -c "import json, sys; value = json.load(open('design.json'))$1; print('\n'.join(value) if isinstance(value, list) else value)"
}

rtl=$(design_key "['files']")
models=$(ls tests/models/*.v)
bench=$(design_key "['bench']['files']" | grep -v "^tb/fbc_gate_rule\.sv$")
bench_top=$(design_key "['bench']['top']")
period=$(design_key "['clocks'][0]['period_ns']")

# BUILD
# The bench is built with the gate rule bound into the design, as the
# sign-off builds it otherwise. Two builds run at a time.
build() {
  name=$1
  shift
  poppy verilate --binary --timing --timescale 1ns/1ps -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTITOP --x-assign unique --x-initial unique -DFUNCTIONAL -DUNIT_DELAY= \
    --top-module "$name" -Mdir "$out/obj_$name" "$@" -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" \
    >"$out/$name.build.log" 2>&1 || { echo "BUILD FAIL $name, see $out/$name.build.log"; return 1; }
}

build "$bench_top" $rtl $models $bench tb/fbc_gate_rule.sv &
bench_build=$!
build tb_gate_rule $rtl $models tb/fbc_tb_pkg.sv tb/fbc_gate_rule.sv tests/unit/gate_rule/tb_gate_rule.sv &
unit_build=$!
wait $bench_build || exit 1
wait $unit_build || exit 1
build tb_gate_rule_port tb/fbc_tb_pkg.sv tb/fbc_gate_rule.sv tests/unit/gate_rule/tb_gate_rule_port.sv

# BENCH RUNS
# Each run passes as in the sign-off: its last line is BENCH PASS, with no
# error. The lines of the gate rule are shown either way.
bench_run() {
  name=$(echo "$*" | sed 's/^+//; s/ +/,/g')
  log=$out/run.$name.log
  status=0
  "$out/obj_$bench_top/V$bench_top" +verilator+seed+1 "$@" +period_ns="$period" >"$log" 2>&1 || status=$?
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -1)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "%Error" -e "BENCH FAIL" "$log"; then
    result="PASS"
  else
    result="FAIL"
  fi
  {
    echo "$result run $name"
    grep "gate rule" "$log" | grep -v "\] %Error" | sed "s/^/  /" | head -5
    [ "$result" = PASS ] || echo "  see $log"
  } >"$log.summary"
}

names=""
running=0
while read -r plusargs; do
  names="$names $(echo "$plusargs" | sed 's/^+//; s/ +/,/g')"
  bench_run $plusargs &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done < <(design_key "['bench']['plusargs']")
wait

for name in $names; do
  cat "$out/run.$name.log.summary"
  if grep -q "^PASS" "$out/run.$name.log.summary"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# DIRECTED RUNS
unit_run() {
  name=$1
  log=$out/$name.log
  "$out/obj_$name/V$name" +verilator+seed+1 >"$log" 2>&1 || true
  if grep -q "^PASS $name" "$log" && ! grep -q "%Error" "$log"; then
    passed=$((passed + 1))
    grep "^PASS" "$log"
  else
    failed=$((failed + 1))
    grep -E "^FAIL|BENCH ERROR|gates bound" "$log" | head -12
    echo "  see $log"
  fi
}

unit_run tb_gate_rule
unit_run tb_gate_rule_port

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
