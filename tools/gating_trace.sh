#!/bin/bash
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/gating/trace}
shift $(( $# > 0 ? 1 : 0 ))
kept="$*"
jobs=${GATING_TRACE_JOBS:-4}
[ "$jobs" -le 4 ] || jobs=4
seconds=${GATING_TRACE_SECONDS:-300}
window=${GATING_TRACE_WINDOW:-1024}
dumps=${GATING_TRACE_DUMPS:-4}
expected=${GATING_EXPECTED:-checks/gating_expected.txt}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cd "$root"
start=$(date +%s)

fail() {
  echo "gating-trace: $*"
  echo "GATING TRACE FAIL"
  exit 1
}

design_key() {
  python3 -c "import json, sys; value = json.load(open(sys.argv[1]))$2; print('\n'.join(value) if isinstance(value, list) else value)" "$1"
}

# DESIGN SOURCES
design_rtl=$(design_key design.json "['files']")
design_models=$(ls tests/models/*.v)
bench_files=$(design_key design.json "['bench']['files']")
bench_top=$(design_key design.json "['bench']['top']")
top=$(design_key design.json "['top']")
period=$(design_key design.json "['clocks'][0]['period_ns']")
open_gate=checks/fbc_clock_gate_open.sv
for file in $design_rtl $design_models $bench_files $expected $open_gate; do
  [ -r "$file" ] || fail "$file is missing"
done
rm -rf "$out"
mkdir -p "$out/reference/source" "$out/design"

# REFERENCE SOURCES
# The reference is the working RTL with the wrapper fbc_clock_gate replaced by
# one that passes the clock whatever its enable. The gates listed as kept are
# the only load enable of their registers, so they stay as they are, on a copy
# of the wrapper under another name.
gate_file=$(echo "$design_rtl" | grep "/fbc_clock_gate\.sv$" || true)
[ -n "$gate_file" ] || fail "no file fbc_clock_gate.sv in the file list"
ports() {
  sed -n '/^module /,/);/p' "$1"
}
[ "$(ports "$gate_file")" = "$(ports "$open_gate")" ] || fail "$open_gate does not have the ports of $gate_file"
reference_rtl=""
for file in $design_rtl; do
  mkdir -p "$out/reference/source/$(dirname "$file")"
  if [ "$file" = "$gate_file" ]; then
    cp "$open_gate" "$out/reference/source/$file"
  else
    cp "$file" "$out/reference/source/$file"
  fi
  reference_rtl="$reference_rtl $out/reference/source/$file"
done
sed 's/^module fbc_clock_gate /module fbc_clock_gate_kept /' "$gate_file" > "$out/reference/source/fbc_clock_gate_kept.sv"
reference_rtl="$reference_rtl $out/reference/source/fbc_clock_gate_kept.sv"
for gate in $kept; do
  module=${gate%%.*}
  instance=${gate#*.}
  file=$(echo "$design_rtl" | grep "/$module\.sv$" || true)
  [ -n "$file" ] || fail "no file $module.sv for the kept gate $gate"
  copy="$out/reference/source/$file"
  pattern="^\( *\)fbc_clock_gate $instance ("
  [ "$(grep -c "$pattern" "$copy")" = 1 ] || fail "no single instance $instance of fbc_clock_gate in $file"
  sed -i "s/$pattern/\1fbc_clock_gate_kept $instance (/" "$copy"
done
echo "gating-trace: reference gates kept as in the design: ${kept:-none}"

# PORT TRACE MODULES
reference_top=$(echo "$reference_rtl" | tr ' ' '\n' | grep "/$top\.sv$" || true)
design_top=$(echo "$design_rtl" | grep "/$top\.sv$" || true)
[ -n "$reference_top" ] && [ -n "$design_top" ] || fail "no file $top.sv in the file lists"
python3 checks/gating_trace.py emit "$reference_top" "$bench_top.dut" > "$out/reference/fbc_port_trace.sv" \
  || fail "no port list for the reference"
python3 checks/gating_trace.py emit "$design_top" "$bench_top.dut" > "$out/design/fbc_port_trace.sv" \
  || fail "no port list for the design"

# REGISTER TRACE MODULE
# The reference has the registers of the design, so the design is elaborated
# once for the register list of both, and one trace module reads them by
# hierarchical name.
python3 checks/gating_registers.py list "$top" "$kit/sky130_fd_sc_hd.v" "$out/design/registers.json" \
  $design_models -- $design_rtl || fail "no register list for the design, see $out/design/elaborated.log"
python3 checks/gating_registers.py emit "$out/design/registers.json" "$out/design/registers.json" \
  "$bench_top.dut" "$out/fbc_register_trace.sv" || fail "no register trace module"

# BUILDS
# The bench is built as the sign-off builds it, with the two trace modules as
# further tops that read the ports and registers of the bench's instance.
build() {
  revision=$1
  shift
  poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 2 \
    --Mdir "$out/$revision/obj" -o bench \
    "$@" -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" \
    $bench_files "$out/$revision/fbc_port_trace.sv" "$out/fbc_register_trace.sv" > "$out/$revision/build.log" 2>&1
}

build reference $reference_rtl $design_models &
reference_build=$!
build design $design_rtl $design_models &
design_build=$!
wait $reference_build || fail "the reference build failed, see $out/reference/build.log"
wait $design_build || fail "the design build failed, see $out/design/build.log"
echo "gating-trace: register lists and both builds done in $(( $(date +%s) - start )) s"

# RUNS
# Every bench run is simulated on both revisions, at most four at a time. The
# error limit is raised so that a run whose bench fails on one revision still
# goes on to its end, and both traces cover the whole run.
simulate() {
  revision=$1
  name=$2
  log=$3
  shift 3
  status=0
  timeout "$seconds" "$out/$revision/obj/bench" +verilator+seed+1 +verilator+error+limit+100000 \
    $(cat "$out/$name.plusargs") +no_steps +period_ns="$period" "$@" > "$log" 2>&1 || status=$?
  echo "$status" > "$log.status"
}

throttle() {
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
}

names=""
running=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  names="$names $name"
  echo "$plusargs" > "$out/$name.plusargs"
  for revision in reference design; do
    simulate "$revision" "$name" "$out/$revision/$name.log" +port_trace="$out/$revision/$name.trace" \
      +register_trace="$out/$revision/$name.registers" +register_window="$window" &
    throttle
  done
done < <(design_key design.json "['bench']['plusargs']")
wait
echo "gating-trace: all runs done in $(( $(date +%s) - start )) s"

# OUTCOMES
# The design must pass its bench in every run. A reference that fails its
# bench is compared all the same, and the differences show where.
outcome() {
  log=$1
  status=$(cat "$log.status" 2>/dev/null || echo missing)
  to=$(grep "^FIGURE run_to_ns" "$log" | tail -1 | cut -d' ' -f3)
  if [ "$status" = 124 ]; then
    echo "timeout"
  elif grep -q "^BENCH PASS" "$log" && [ "$status" = 0 ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    echo "BENCH PASS, ran to ${to} ns"
  elif [ -n "$to" ]; then
    echo "BENCH FAIL, ran to ${to} ns, $(grep -m1 "^test .* errors, first:" "$log" | sed 's/^test [^ ]* //')"
  else
    echo "stopped (exit $status) before its end"
  fi
}

# FIRST COMPARISON
# Ports are compared edge by edge. Registers are compared by window hashes,
# and the windows that differ are simulated again with a dump.
again=""
finished=""
bench_failed=""
for name in $names; do
  reference_outcome=$(outcome "$out/reference/$name.log")
  design_outcome=$(outcome "$out/design/$name.log")
  echo "$name: reference $reference_outcome"
  echo "$name: design $design_outcome"
  case "$reference_outcome,$design_outcome" in
    timeout*|stopped*|*,timeout*|*,stopped*)
      echo "$name: FAIL, the comparison needs both runs to their end"
      continue ;;
    *,BENCH\ FAIL*)
      echo "$name: FAIL, the design's bench fails, compared all the same"
      bench_failed="$bench_failed $name" ;;
  esac
  python3 checks/gating_trace.py compare "$name" "$out/reference/$name.trace" "$out/design/$name.trace" \
    "$out/$name.ports.tsv" || { echo "$name: FAIL, no port comparison"; continue; }
  if [ ! -s "$out/$name.ports.tsv" ]; then
    rm -f "$out/reference/$name.trace" "$out/design/$name.trace"
  fi
  status=0
  python3 checks/gating_registers.py windows "$name" "$out/fbc_register_trace.json" "$out/reference/$name.registers" \
    "$out/design/$name.registers" "$window" "$dumps" "$out/$name.request" "$out/$name.windows.json" || status=$?
  case $status in
    0) : > "$out/$name.registers.tsv"; finished="$finished $name" ;;
    1) again="$again $name"; finished="$finished $name" ;;
    *) echo "$name: FAIL, no register comparison" ;;
  esac
done

# SECOND PASS
running=0
for name in $again; do
  for revision in reference design; do
    simulate "$revision" "$name" "$out/$revision/$name.dump.log" +port_trace=/dev/null \
      +register_trace="$out/$revision/$name.dump" +register_window="$window" +register_dump="$out/$name.request" &
    throttle
  done
done
wait
for name in $again; do
  python3 checks/gating_registers.py differences "$name" "$out/fbc_register_trace.json" "$out/$name.windows.json" \
    "$out/reference/$name.dump" "$out/design/$name.dump" "$window" "$out/$name.registers.tsv" \
    || { echo "$name: FAIL, no register differences"; finished=$(echo " $finished " | sed "s/ $name / /"); }
done

# EXPECTED DIFFERENCES
# A run passes when every port or register that differs is listed for it,
# with its cause. A run with nothing listed must be identical.
passed=0
failed=0
for name in $names; do
  case " $finished " in
    *" $name "*) ;;
    *) failed=$((failed + 1)); continue ;;
  esac
  listed=0
  python3 checks/gating_trace.py judge "$name" "$expected" "$out/$name.differences.txt" \
    "$out/$name.ports.tsv" "$out/$name.registers.tsv" || listed=1
  case " $bench_failed " in
    *" $name "*) listed=1 ;;
  esac
  if [ "$listed" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
used=$(for name in $finished; do echo "$out/$name.differences.txt.used"; done)
python3 checks/gating_trace.py unused "$expected" $used || failed=$((failed + 1))

echo "gating-trace: $passed passed, $failed failed, $(( $(date +%s) - start )) s, two-state simulation"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "GATING TRACE FAIL"
  exit 1
fi
echo "GATING TRACE PASS"
