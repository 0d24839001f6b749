kind = "block"
kit = "sky130hd"
cells = 72000

# The 100 MHz grade of the block, for the 120 Hz variant of the panel: same
# function, outline, macros, modes and port names as the 82 MHz grade.

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# IR-drop load of each macro: the 82 MHz loads (4.0 and 2.5 mW) scaled by
# the clock, 100 / 82
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.88
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.05

# Crossings and asynchronous inputs are bounded by one core period
[timing]
max_delay_ns = 10.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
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
# The neighbours run on the same clock, so each core-clock edge keeps the
# share of the period that it has at 82 MHz: west 40 %, east 45 %, north
# 50 %. APB keeps its own clock and budget.
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.2, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
input_ns = [0.2, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "fm_*"
modes = ["func"]
input_ns = [0.2, 5.0]
output_ns = [0.0, 5.0]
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
# A 960 x 720 half at 120 Hz takes 82.9 Mpixel/s while the link is active.
[[goal]]
figure = "bench_encode_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_decode_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_sustained_mpixel_per_s"
min = 83.0

[[goal]]
figure = "bench_scanout_latency_cycles"
max = 10

# OUTLINE: the 82 MHz grade's, frozen at its RTL freeze
# Die of about 3164.8 x 1593.9 um (2:1, 46% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 5020000
max = 5070000
