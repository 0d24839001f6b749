kind = "block"
kit = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# IR-drop load of each macro
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 2.5

# Crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 12.2

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.2
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.2, 4.9]
output_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
input_ns = [0.2, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "fm_*"
modes = ["func"]
input_ns = [0.2, 6.1]
output_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.2, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan pins in both modes, and every pin in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_encode_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_decode_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_sustained_mpixel_per_s"
min = 41.5

[[goal]]
figure = "bench_scanout_latency_cycles"
max = 10

# OUTLINE, FIXED AT RTL FREEZE
# Die of about 3164.8 x 1593.9 um (2:1, 46% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 5020000
max = 5070000
