#!/bin/sh
# Builds and runs the encoder unit benches in the simulator at two threads.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build/enc}
mkdir -p "$out"
status=0

bench() {
  name=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint --top-module "$name" \
    -Mdir "$out/obj_$name" "$@" >"$out/$name.build.log" 2>&1 || { echo "BUILD FAIL $name"; status=1; return; }
  "$out/obj_$name/V$name" | tee "$out/$name.log" | grep -E "^(PASS|FAIL)" || true
  grep -q "^PASS $name" "$out/$name.log" || status=1
}

cd "$root"
bench tb_rc rtl/fbc_pkg.sv rtl/fbc_rc.sv tests/unit/enc/tb_rc.sv
for window in 64 96 128; do
  bench tb_packer -GWINDOW=$window rtl/fbc_pkg.sv rtl/fbc_packer.sv tests/unit/enc/tb_packer.sv
done

# encoder and frame-memory writer against every reference case, with a
# behavioural stand-in for the gated clock cell
cat >"$out/sdlclkp_stub.sv" <<'STUB'
module sky130_fd_sc_hd__sdlclkp_4 (input logic GATE, input logic SCE, input logic CLK, output logic GCLK);
  logic open_q;
  always_latch begin
    if (!CLK) open_q = GATE | SCE;
  end
  assign GCLK = CLK & open_q;
endmodule
STUB
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_enc \
  -Mdir "$out/obj_tb_enc" rtl/fbc_pkg.sv rtl/fbc_rc.sv rtl/fbc_packer.sv rtl/fbc_enc_framer.sv \
  rtl/fbc_enc_predict.sv rtl/fbc_enc_group.sv rtl/fbc_enc_ratebuf.sv rtl/fbc_rgb2ycocg.sv \
  rtl/fbc_enc.sv rtl/fbc_fm_wr.sv rtl/fbc_sram_512x32.sv rtl/fbc_sram_256x32.sv \
  rtl/fbc_clock_gate.sv "$out/sdlclkp_stub.sv" tests/models/*.v tests/unit/enc/tb_enc.sv \
  >"$out/tb_enc.build.log" 2>&1 || { echo "BUILD FAIL tb_enc"; exit 1; }
# The second frame of each back_to_back pair follows the first at once and is
# skipped, and nothing_displayed skips frames as the timing gives.
for folder in tests/cases/*/; do
  case_name=$(basename "$folder")
  case $case_name in
    back_to_back) frames="+back_to_back=a" ;;
    nothing_displayed) frames="+back_to_back=ff +frames" ;;
    *) frames="" ;;
  esac
  for run in "" "+gaps=25 +stall=50 +seed=3"; do
    "$out/obj_tb_enc/Vtb_enc" +case="$case_name" $frames $run >"$out/tb_enc_$case_name.log" 2>&1 || true
    result=$(grep -E "^(PASS|FAIL) tb_enc" "$out/tb_enc_$case_name.log" || echo "FAIL tb_enc $case_name: no result")
    echo "$result ${run:-+gaps=0 +stall=0}"
    echo "$result" | grep -q "^PASS" || status=1
  done
done
exit $status
