{
  "top": "fbc",
  "files": [
    "build/fix/src/rtl/fbc_pkg.sv",
    "build/fix/src/rtl/fbc_sync.sv",
    "build/fix/src/rtl/fbc_reset_sync.sv",
    "build/fix/src/rtl/fbc_clock_gate.sv",
    "build/fix/src/rtl/fbc_sram_512x32.sv",
    "build/fix/src/rtl/fbc_sram_256x32.sv",
    "build/fix/src/rtl/fbc_regs_bank.sv",
    "build/fix/src/rtl/fbc_regs.sv",
    "build/fix/src/rtl/fbc_dec.sv",
    "build/fix/src/rtl/fbc_dec_fifo.sv",
    "build/fix/src/rtl/fbc_dec_header.sv",
    "build/fix/src/rtl/fbc_dec_parser.sv",
    "build/fix/src/rtl/fbc_dec_recon.sv",
    "build/fix/src/rtl/fbc_enc.sv",
    "build/fix/src/rtl/fbc_enc_framer.sv",
    "build/fix/src/rtl/fbc_enc_group.sv",
    "build/fix/src/rtl/fbc_enc_predict.sv",
    "build/fix/src/rtl/fbc_enc_ratebuf.sv",
    "build/fix/src/rtl/fbc_fm_rd.sv",
    "build/fix/src/rtl/fbc_fm_wr.sv",
    "build/fix/src/rtl/fbc_packer.sv",
    "build/fix/src/rtl/fbc_rc.sv",
    "build/fix/src/rtl/fbc_rgb2ycocg.sv",
    "build/fix/src/rtl/fbc_scanout.sv",
    "build/fix/src/rtl/fbc_unpacker.sv",
    "build/fix/src/rtl/fbc_ycocg2rgb.sv",
    "build/fix/src/rtl/fbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.2,
      "target_ns": 12.2
    },
    {
      "port": "apb_pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbc_tb",
    "files": [
      "build/fix/src/tb/fbc_tb_pkg.sv",
      "build/fix/src/tb/fbc_tb_west.sv",
      "build/fix/src/tb/fbc_tb_north.sv",
      "build/fix/src/tb/fbc_tb_east.sv",
      "build/fix/src/tb/fbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=noise_default +seed=2",
      "+test=noise_step0 +seed=3",
      "+test=flat_text +seed=4",
      "+test=framing +seed=5",
      "+test=self_refresh +seed=6",
      "+test=scanout +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_apb +seed=9",
      "+test=reset_both +seed=10",
      "+test=reset_sweep +seed=11",
      "+test=back_to_back +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fbc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fbc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
