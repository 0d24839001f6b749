#!/bin/sh
# Builds the decoder path bench in Verilator at each window size and runs it on the model's cases.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/dec}
cells=${CELLS:-$build/cells.v}
rtl_dir=${RTL:-rtl}
cd "$root"

# behavioural stand-in for the gated clock cell, unless CELLS names another
mkdir -p "$build"
if [ -z "$CELLS" ]; then
  cat >"$cells" <<'STUB'
module sky130_fd_sc_hd__sdlclkp_4 (input logic GATE, input logic SCE, input logic CLK, output logic GCLK);
  logic open_q;
  always_latch begin
    if (!CLK) open_q = GATE | SCE;
  end
  assign GCLK = CLK & open_q;
endmodule
STUB
fi
rtl="$rtl_dir/fbc_clock_gate.sv $rtl_dir/fbc_sram_256x32.sv $rtl_dir/fbc_sram_512x32.sv $rtl_dir/fbc_rc.sv
     $rtl_dir/fbc_unpacker.sv $rtl_dir/fbc_dec_parser.sv $rtl_dir/fbc_dec_fifo.sv $rtl_dir/fbc_dec_header.sv
     $rtl_dir/fbc_dec_recon.sv $rtl_dir/fbc_ycocg2rgb.sv $rtl_dir/fbc_dec.sv $rtl_dir/fbc_fm_rd.sv $rtl_dir/fbc_scanout.sv
     tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
fail=0
for window in ${WINDOWS:-64 96 128}; do
  dir=$build/window$window
  mkdir -p "$dir"
  sed "s/localparam int WINDOW_BITS = [0-9]*;/localparam int WINDOW_BITS = $window;/" "$rtl_dir/fbc_pkg.sv" > "$dir/fbc_pkg.sv"
  verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_dec_path -Mdir "$dir/obj" "$dir/fbc_pkg.sv" $rtl "$cells" tests/unit/dec/tb_dec_path.sv \
    > "$dir/build.log" 2>&1 || { tail -30 "$dir/build.log"; exit 1; }
  for case in ${CASES:-workload noise_default noise_step0 flat_text table_b}; do
    "$dir/obj/Vtb_dec_path" +case=tests/cases/$case ${RUN_ARGS} > "$dir/$case.log"
    echo "window $window: $(grep -E '^(PASS|FAIL)' "$dir/$case.log") | $(grep -E '^pixels' "$dir/$case.log")"
    grep -q "^PASS" "$dir/$case.log" || fail=1
  done
done
exit $fail
