# DESIGN
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export THREADS = 8

# GRADE
# The block is built at 82 MHz by default and at 100 MHz with GRADE=100, from
# the same scripts, floorplan and trunk design. Only the settings below
# differ. The flow's other settings do not depend on the period: the slew
# aim, skew bound, delay step and balance window of the tree, and the hold
# margin, are the same figures at both grades.
GRADE ?= 82
# The 100 MHz grade takes the 82 MHz grade's frozen outline, so the floorplan
# check reports its starting utilization and holds only the 82 MHz grade's to
# CORE_UTILIZATION.
ifeq ($(GRADE),82)
export SDC_FILE = constraints/fbc.sdc
export UTILIZATION_HELD = 1
else ifeq ($(GRADE),100)
export SDC_FILE = constraints/fbc_100.sdc
export UTILIZATION_HELD = 0
else
$(error GRADE is 82 or 100, not $(GRADE))
endif

# FLOORPLAN
# The core followed from the scan netlist at 46% starting utilization, 2:1
# (373,625 um2 of cells and 1,901,004 um2 of macros at RTL freeze). The
# outline is frozen there; the floorplan check still reports utilization.
export CORE_UTILIZATION = 46
export CORE_ASPECT = 2.0
export CORE_WIDTH ?= 3144.56
export CORE_HEIGHT ?= 1572.16
export CORE_MARGIN = 10
# Strips between the macro rows and the core edge, in um: the north one holds
# the frame-memory units, the south one the routes to the line buffers' port 0.
export NORTH_STRIP = 80
export SOUTH_STRIP = 40
# Channels west to east (west edge, encoder pair, middle, decoder pair, east
# edge); the middle one takes the rest and must be at least the width given.
export LINE_CHANNELS = 60 60 150 60 40
export RATE_CHANNELS = 120 240 300 240 120
export MACRO_HALO = 4
export SIGNAL_LAYERS = met1-met4
export CLOCK_LAYERS = met3-met4
export CHANNEL_SOFT_MAX = 160
export CHANNEL_SIDE = 40

# PLACEMENT
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
export PLACE_DENSITY = 0.50
export SCAN_CORE_CHAINS = 7
export ECO_ROWS = 2
export ECO_MIN_WIDTH = 150
export PLACE_REPAIR_TIMING = 1
# Spare groups: SPARE_SITE_GROUPS beside the registers of each unit in
# SPARE_SITES, points on a grid at SPARE_PITCH um over the cell area, then
# beside registers that are still short, each group's cells on free sites
# within SPARE_RADIUS um of its point. Within SPARE_REACH um of every
# register lie at least SPARE_FLOPS spare flops and SPARE_GATES spare gates.
export SPARE_SITES = u_enc.u_rc u_dec.u_rc
export SPARE_SITE_GROUPS = 6
export SPARE_PITCH = 250
export SPARE_RADIUS = 20
export SPARE_REACH = 300
export SPARE_FLOPS = 4
export SPARE_GATES = 100

# CLOCK TREE
# The slew aim at the slow corner keeps clock pins under 150 ps at typical.
export CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
export CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE = 48
export CTS_CLUSTER_DIAMETER = 120
export CTS_MAX_SLEW = 0.2
export CTS_MAX_SKEW = 0.3
# Share of a tree cell's capacitance limit that it may drive. clkbuf_16 at
# 0.12 pF has a 0.2 ns edge at the slow corner; the limit of 1.0 pF let the
# builder load its cells far past the slew aim and the insertion grew.
export CTS_LOAD_SHARE = 0.12
# Trunk: an inverter every pitch from the pin to the hub and along the band,
# taps within reach of their loads, delay cells to balance the taps.
export TRUNK_PITCH = 400
export TRUNK_INVERTER = sky130_fd_sc_hd__clkinv_16
export TRUNK_BUFFER = sky130_fd_sc_hd__clkbuf_16
# Delay cells: clkbuf_1 in a chain, clkbuf_8 next to an inverter driver,
# clkbuf_4 next to a buffer driver or a gate's branch.
export TRUNK_DELAY_CELL = sky130_fd_sc_hd__clkbuf_1
export TRUNK_DELAY_LAST = sky130_fd_sc_hd__clkbuf_8
export TRUNK_DELAY_BRANCH = sky130_fd_sc_hd__clkbuf_4
export TRUNK_DELAY_STEP = 0.22
# Unit gates stand at their junctions and drive ribs of their own, with their
# delay cells below them. With both 0 they hang on shared ribs of like gates
# (the rib settings below) with delay cells ahead of the ribs, as in commit
# c13a342, which also had clkbuf_4 delay cells at a step of 0.25 ns and no
# clkbuf_4 for the builder.
export TRUNK_GATE_DELAYS = 1
export TRUNK_GATED_RIBS = 1
export TRUNK_GATE_INVERTER = sky130_fd_sc_hd__clkinv_8
# A rib starts on the clkinv_8 only where its first segment is at most this long (um)
export TRUNK_GATE_INVERTER_REACH = 350
export TRUNK_GATE_OFFSET = 60
export TRUNK_HUB_GATES = 12
export TRUNK_JUNCTION_GATES = 5
export TRUNK_MACROS = 8
export TRUNK_PORT_REACH = 100
export TRUNK_BAND_MARGIN = 40
# The rate buffers' port-1 capture gates sit at the north strip, about 900 um
# from the band by the floorplan, so the reach leaves placement room beyond
# that; ribs past TRUNK_RIB_REACH get repeaters.
export TRUNK_TAP_REACH = 1000
export TRUNK_GROUP_SPAN = 300
export TRUNK_RIB_LOADS = 2
export TRUNK_RIB_MATCH = 0.2
export TRUNK_RIB_WIRE = 900
export TRUNK_RIB_REACH = 800
export TRUNK_HUB_RIBS = 12
export TRUNK_CHANNEL_GAP = 20
export TRUNK_HUB_LOAD = 0.25
export TRUNK_RIB_GATE = 20
export GATE_COPY_LOADS = 150
export GATE_COPY_ROUNDS = 6
export TRUNK_BALANCE_WINDOW = 0.2
export TRUNK_SPREAD = 0.4
export HOLD_MARGIN = 0.1
# Timing repair after the tree and at global route aims SETUP_MARGIN (ns)
# past zero; with POWER_RECOVERY (percent) above 0 it then gives the slack
# beyond that margin back to power, and repairs hold again. The 100 MHz grade
# keeps 0.1 ns for extraction against sign-off's +0.10 ns target, and its
# recovery took 0.27 mW off the active power at 10.0 ns (run record 20).
ifeq ($(GRADE),100)
export SETUP_MARGIN = 0.1
export POWER_RECOVERY = 100
else
export SETUP_MARGIN = 0
export POWER_RECOVERY = 0
endif
# Setup uncertainty at the rate controls' step registers during repair, in
# place of the clock's 0.37 ns: room for the step-increment ECO's gates. The
# ECO is made on the 82 MHz grade only, so the 100 MHz grade repairs those
# registers with the clock's own uncertainty and spends no area on them.
ifeq ($(GRADE),100)
export ECO_MARGIN = 0.37
else
export ECO_MARGIN = 1.5
endif

# ROUTING
export ROUTE_ADJUSTMENTS = met1 0.45 met2 0.35 met3 0.1 met4 0.1

# FINISHING
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
