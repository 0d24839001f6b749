#!/bin/bash
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
commit=${1:-c42c156}
out=${2:-$root/build/gating/trace}
jobs=${GATING_TRACE_JOBS:-4}
[ "$jobs" -le 4 ] || jobs=4
seconds=${GATING_TRACE_SECONDS:-300}
window=${GATING_TRACE_WINDOW:-1024}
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

# REFERENCE SOURCES
# The reference is the RTL and the SRAM models of the release, taken from git
# into the build folder. Both revisions run the working tree's bench and cases.
git rev-parse --verify -q "$commit^{commit}" > /dev/null || fail "commit $commit is not in the history"
rm -rf "$out"
mkdir -p "$out/reference/source" "$out/design"
git show "$commit:design.json" > "$out/reference/source/design.json" || fail "no design.json at $commit"
for file in $(design_key "$out/reference/source/design.json" "['files']"); do
  mkdir -p "$out/reference/source/$(dirname "$file")"
  git show "$commit:$file" > "$out/reference/source/$file" || fail "no $file at $commit"
done
reference_models=$(git ls-tree --name-only "$commit" tests/models/ | grep '\.v$' || true)
[ -n "$reference_models" ] || fail "no SRAM models at $commit"
for file in $reference_models; do
  mkdir -p "$out/reference/source/$(dirname "$file")"
  git show "$commit:$file" > "$out/reference/source/$file" || fail "no $file at $commit"
done
reference_rtl=$(design_key "$out/reference/source/design.json" "['files']" | sed "s|^|$out/reference/source/|")
reference_models=$(echo "$reference_models" | sed "s|^|$out/reference/source/|")

# DESIGN SOURCES
design_rtl=$(design_key design.json "['files']")
design_models=$(ls tests/models/*.v)
bench_files=$(design_key design.json "['bench']['files']")
bench_top=$(design_key design.json "['bench']['top']")
top=$(design_key design.json "['top']")
period=$(design_key design.json "['clocks'][0]['period_ns']")
for file in $design_rtl $design_models $bench_files; do
  [ -r "$file" ] || fail "$file is missing"
done

# PORT TRACE MODULES
reference_top=$(echo "$reference_rtl" | grep "/$top\.sv$" || true)
design_top=$(echo "$design_rtl" | grep "/$top\.sv$" || true)
[ -n "$reference_top" ] && [ -n "$design_top" ] || fail "no file $top.sv in the file lists"
python3 checks/gating_trace.py emit "$reference_top" "$bench_top.dut" > "$out/reference/fbc_port_trace.sv" \
  || fail "no port list for the reference"
python3 checks/gating_trace.py emit "$design_top" "$bench_top.dut" > "$out/design/fbc_port_trace.sv" \
  || fail "no port list for the design"

# REGISTER TRACE MODULE
# Both revisions are elaborated for their register lists, and one trace module
# reads the registers that they have in common by hierarchical name.
python3 checks/gating_registers.py list "$top" "$kit/sky130_fd_sc_hd.v" "$out/reference/registers.json" \
  $reference_models -- $reference_rtl || fail "no register list for the reference, see $out/reference/elaborated.log"
python3 checks/gating_registers.py list "$top" "$kit/sky130_fd_sc_hd.v" "$out/design/registers.json" \
  $design_models -- $design_rtl || fail "no register list for the design, see $out/design/elaborated.log"
python3 checks/gating_registers.py emit "$out/reference/registers.json" "$out/design/registers.json" \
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

build reference $reference_rtl $reference_models &
reference_build=$!
build design $design_rtl $design_models &
design_build=$!
wait $reference_build || fail "the reference build failed, see $out/reference/build.log"
wait $design_build || fail "the design build failed, see $out/design/build.log"
echo "gating-trace: register lists and both builds done in $(( $(date +%s) - start )) s"

# RUNS
# Every bench run is simulated on both revisions, at most four at a time.
run() {
  revision=$1
  name=$2
  shift 2
  status=0
  timeout "$seconds" "$out/$revision/obj/bench" +verilator+seed+1 "$@" +period_ns="$period" \
    +port_trace="$out/$revision/$name.trace" +register_trace="$out/$revision/$name.registers" \
    +register_window="$window" > "$out/$revision/$name.log" 2>&1 || status=$?
  echo "$status" > "$out/$revision/$name.status"
}

names=""
running=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  names="$names $name"
  echo "$plusargs" > "$out/$name.plusargs"
  for revision in reference design; do
    run "$revision" "$name" $plusargs &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n || true
      running=$((running - 1))
    fi
  done
done < <(design_key design.json "['bench']['plusargs']")
wait
echo "gating-trace: all runs done in $(( $(date +%s) - start )) s"

# COMPARISON
# A run passes where both simulations ended on the bench's BENCH PASS and
# both the port and the register traces agree. Port traces that agree are
# removed, being large. Where a unit's hash differs,
# the run is simulated again on both revisions with every register of that
# clock dumped over the first window that differs, to name the register.
locate() {
  name=$1
  clock=$2
  from=$3
  to=$4
  plusargs=$(cat "$out/$name.plusargs")
  for revision in reference design; do
    timeout "$seconds" "$out/$revision/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" \
      +port_trace=/dev/null +register_trace="$out/$revision/$name.dump" +register_window="$window" \
      +register_dump_clock="$clock" +register_dump_from="$from" +register_dump_to="$to" \
      > "$out/$revision/$name.dump.log" 2>&1 &
  done
  wait
  python3 checks/gating_registers.py locate "$name" "$out/fbc_register_trace.json" "$clock" \
    "$out/reference/$name.dump" "$out/design/$name.dump" || true
}

passed=0
failed=0
for name in $names; do
  finished=1
  for revision in reference design; do
    log="$out/$revision/$name.log"
    status=$(cat "$out/$revision/$name.status" 2>/dev/null || echo missing)
    last=$(grep -v -e '^- ' -e '^$' "$log" 2>/dev/null | tail -1)
    if [ "$status" = 124 ]; then
      echo "$name: the $revision simulation did not finish in $seconds s, see $log"
      finished=0
    elif [ "$status" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
      echo "$name: the $revision simulation did not pass (exit $status, last line '$last'), see $log"
      finished=0
    fi
  done
  ports=0
  python3 checks/gating_trace.py compare "$name" "$out/reference/$name.trace" "$out/design/$name.trace" || ports=1
  if [ "$ports" = 0 ]; then
    rm -f "$out/reference/$name.trace" "$out/design/$name.trace"
  fi
  registers=0
  python3 checks/gating_registers.py compare "$name" "$out/reference/$name.registers" "$out/design/$name.registers" \
    "$window" > "$out/$name.registers.txt" || registers=1
  grep -v '^dump ' "$out/$name.registers.txt"
  if [ "$finished" = 1 ] && [ "$ports" = 0 ] && [ "$registers" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep '^dump ' "$out/$name.registers.txt" | while read -r _ clock from to; do
      locate "$name" "$clock" "$from" "$to"
    done
  fi
done
echo "gating-trace: $passed passed, $failed failed, $(( $(date +%s) - start )) s, two-state simulation"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "GATING TRACE FAIL"
  exit 1
fi
echo "GATING TRACE PASS"
