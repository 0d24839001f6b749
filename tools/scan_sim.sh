#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
chains=$2
log=${3:-$root/build/scan/scan_sim.log}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
threads=${SCAN_SIM_THREADS:-4}

if [ ! -r "$netlist" ] || [ ! -r "$chains" ]; then
  echo "scan_sim: usage: $0 NETLIST CHAINS [LOG]" >&2
  exit 2
fi

# CHAIN LENGTHS AS PLUSARGS
plusargs=$(awk '$1 == "chain" && $3 == "length" { printf "+chain_length_%d=%d +chain_inverted_%d=%d ", $2, $4, $2, $6 }' "$chains")
if [ $(awk '$1 == "chain" && $3 == "length"' "$chains" | wc -l) -ne 8 ]; then
  echo "scan_sim: $chains does not give eight chain lengths" >&2
  exit 2
fi

# SIMULATION
# Cells are zero-delay except the flops, which take UNIT_DELAY as clock to
# output, so a chain never races its own zero-delay clock tree.
mkdir -p "$(dirname "$log")"
cd "$root"
status=0
poppy sim --timescale 1ns/1ps --top fbc_scan_tb --seed 1 --threads "$threads" --build-threads "$threads" \
  -nospecify -DFUNCTIONAL -DUNIT_DELAY=#1 \
  -v "$kit/primitives.v" -v "$kit/sky130_fd_sc_hd.v" \
  tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  "$netlist" checks/scan/fbc_scan_tb.sv $plusargs > "$log" 2>&1 || status=$?
grep -v "warning:" "$log" | grep -E "^(chain|  scan_out|scan shift|SCAN SHIFT)|error" || true
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$log"; then
  exit 1
fi
