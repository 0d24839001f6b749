include = "signoff/fbc.limits.toml"
design = "designs/fbc_eco.json"

# The power window is a pair of FIGURE lines of the run: run_from_ns and
# run_to_ns span the whole run, and the bench marks the windows active,
# selfrefresh and idle (make power-modes).
[vars]
power_run = "test=workload,seed=1"
power_window = "run"

[files]
synth = "build/eco/synth/fbc.v"
def = "build/eco/final/fbc.def"
gds = "build/eco/final/fbc.gds"

# POWER
[power]
workload = "$power_run"
from_ns = "${power_window}_from_ns"
to_ns = "${power_window}_to_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_shift.sdc"]

# MACROS
# The layout used run-time copies of the SRAM LEFs with an antenna gate area
# on every input pin, so that the router protects the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tests/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# SRAM PINS
# The SRAM views limit address pins to 0.04 ns, which no cell meets; the
# constraints hold them to the design limit instead.
[[timing.macro_pin]]
name = ["u_enc.u_line_s0.u_macro/addr0*", "u_enc.u_line_s0.u_macro/addr1*",
        "u_enc.u_line_s1.u_macro/addr0*", "u_enc.u_line_s1.u_macro/addr1*",
        "u_dec.u_line_s0.u_macro/addr0*", "u_dec.u_line_s0.u_macro/addr1*",
        "u_dec.u_line_s1.u_macro/addr0*", "u_dec.u_line_s1.u_macro/addr1*",
        "u_enc.u_rate_s0.u_macro/addr0*", "u_enc.u_rate_s0.u_macro/addr1*",
        "u_enc.u_rate_s1.u_macro/addr0*", "u_enc.u_rate_s1.u_macro/addr1*",
        "u_dec.u_rate_s0.u_macro/addr0*", "u_dec.u_rate_s0.u_macro/addr1*",
        "u_dec.u_rate_s1.u_macro/addr0*", "u_dec.u_rate_s1.u_macro/addr1*"]
reason = "the SRAM views' 0.04 ns input slew limit is met by no cell of the kit"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously only in its own domain, through two-flop reset synchronizers; the other domain's side of the handshakes is cleared through a synchronizer of hs_open or core_live, on an edge of its own clock, so that no gate enable moves between edges on the other domain's reset (review row G4)"

[[crossing]]
scheme = "synchroniser"
from = ["hs_open", "u_core_hs_reset_sync.released", "apb_hs_up"]
reason = "handshake resets: hs_open (apb_pclk) is the hold input of the core's handshake reset synchronizer, which clears the core side on a clk edge after an APB reset; core_live (clk) and apb_hs_up (apb_pclk) each return through a two-flop synchronizer set to 1 by its own domain's reset, so each side is cleared on an edge of its own clock after the other domain's reset and comes up only after seeing the other side down"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_req", "u_regs.config_ack", "u_regs.status_req", "u_regs.status_ack"]
reason = "four-phase request and acknowledge of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ctrl_q", "u_regs.u_fb_base0.q", "u_regs.u_fb_base1.q", "u_regs.u_height.q", "u_regs.u_vblank.q", "u_regs.u_rc_init.q", "u_regs.g_range[*].u_range.q", "u_regs.mark_req"]
reason = "configuration registers are held stable while the request is open; the core copies them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_data", "u_regs.stray_data", "u_regs.buf_data", "u_regs.buf_carry"]
reason = "status bits, the stray count and the buffer flags are held stable while the status request is open; the APB side takes them when the synchronized request rises"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register has a field in these read-data bits, and the ID register reads 0 there"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the two low address bits select nothing"

# ECO
# The step increment is made on the base's final layout. Its clock tree,
# pins, outline and top grid stay as they were, and it may add or move at
# most 300 cells. Only met5 is compared here, since the other grid layers
# carry signal wires too. The macros and the met1 and met4 grid are compared
# by checks/frozen_layout.py (make eco-frozen).
[frozen]
start = "build/eco/start.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
layers = ["met5"]
except = ["u_enc.u_rc.high_q$_DFF_PP0_", "u_dec.u_rc.high_q$_DFF_PP0_"]
reason = "the seven-eighths flags are the ECO's two new flops, added as sinks on existing clock leaves"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300
