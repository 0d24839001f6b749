rtl/fbc_pkg.sv
rtl/fbc_sync.sv
rtl/fbc_reset_sync.sv
rtl/fbc_clock_gate.sv
rtl/fbc_sram_512x32.sv
rtl/fbc_sram_256x32.sv
rtl/fbc_regs_bank.sv
rtl/fbc_regs.sv
rtl/fbc_dec.sv
rtl/fbc_dec_fifo.sv
rtl/fbc_dec_header.sv
rtl/fbc_dec_parser.sv
rtl/fbc_dec_recon.sv
rtl/fbc_enc.sv
rtl/fbc_enc_framer.sv
rtl/fbc_enc_group.sv
rtl/fbc_enc_predict.sv
rtl/fbc_enc_ratebuf.sv
rtl/fbc_fm_rd.sv
rtl/fbc_fm_wr.sv
rtl/fbc_packer.sv
rtl/fbc_rc.sv
rtl/fbc_rgb2ycocg.sv
rtl/fbc_scanout.sv
rtl/fbc_unpacker.sv
rtl/fbc_ycocg2rgb.sv
rtl/fbc.sv
