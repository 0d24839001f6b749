# PROJECT CHECKS ON THE FINAL LAYOUT
# Both read the final netlist or layout as it stands and never rebuild it.
FINAL_DIR ?= $(BUILD)/final
CHECK_THREADS := 4

# The sign-off command's own folder for this grade's configuration, and the
# start of this grade's keys in signoff/pending
SIGNOFF_REPORT_DIR := build/signoff/$(LEVEL)
ifeq ($(GRADE),100)
KEY_PREFIX := g100-
else
KEY_PREFIX :=
endif

.PHONY: scan-sim clock-report

# SCAN SHIFT SIMULATION
# The chain lengths are traced from the netlist itself and given to the
# testbench, which then expects each pattern back after exactly that many
# cycles.
SCAN_DIR := $(BUILD)/scan
scan-sim:
	@test -f $(FINAL_DIR)/fbc.v || { echo "scan-sim: $(FINAL_DIR)/fbc.v is missing, build the final layout first"; exit 1; }
	mkdir -p $(SCAN_DIR)
	tclsh checks/scan/scan_chains.tcl $(FINAL_DIR)/fbc.v > $(SCAN_DIR)/chains.txt; status=$$?; \
	  cat $(SCAN_DIR)/chains.txt; exit $$status
	SCAN_SIM_THREADS=$(CHECK_THREADS) tools/scan_sim.sh $(FINAL_DIR)/fbc.v $(SCAN_DIR)/chains.txt $(SCAN_DIR)/scan_sim.log

# CLOCK TREE REPORT
# Each mode is read in a session of its own. The report fails if it cannot
# judge a target, and prints each target with its key otherwise: a clock pin
# over the slew limit at any corner of a mode, and the insertion of clk at the
# registers in func mode at the slow corner. checks/clock_target.py then fails
# a miss that signoff/pending does not list.
CLOCK_DIR := $(BUILD)/clock
CLOCK_MODES := func shift
CLOCK_KEY := $(KEY_PREFIX)clock

# Insertion targets in ns, mean and max minus min
CLOCK_INSERTION_MEAN_MAX := 3.0
CLOCK_INSERTION_SPREAD_MAX := 0.50

clock-report:
	@test -f $(FINAL_DIR)/fbc.def || { echo "clock-report: $(FINAL_DIR)/fbc.def is missing, build the final layout first"; exit 1; }
	mkdir -p $(CLOCK_DIR)
	status=0; for mode in $(CLOCK_MODES); do \
	  log=$(CLOCK_DIR)/clock_report_$$mode.log; \
	  FINAL_DIR=$(FINAL_DIR) CLOCK_REPORT_DIR=$(CLOCK_DIR) CLOCK_REPORT_MODE=$$mode CHECK_THREADS=$(CHECK_THREADS) \
	  CLOCK_REPORT_SDC=constraints/$(LEVEL)_$$mode.sdc \
	  CLOCK_INSERTION_MEAN_MAX=$(CLOCK_INSERTION_MEAN_MAX) CLOCK_INSERTION_SPREAD_MAX=$(CLOCK_INSERTION_SPREAD_MAX) \
	    openroad -no_init -exit checks/clock_report.tcl > $$log 2>&1 || status=1; \
	  sed -n '/^clock-path slew limit/,$$p' $$log; \
	  grep -E "^Error|^\[ERROR" $$log; \
	done; \
	python3 checks/clock_target.py $(CLOCK_KEY) $(foreach mode,$(CLOCK_MODES),$(CLOCK_DIR)/clock_report_$(mode).log) || status=1; \
	exit $$status

# The fix revisions' layouts, each with its own keys
.PHONY: fix-clock-report eco-fix-clock-report
fix-clock-report:
	$(MAKE) --no-print-directory clock-report FINAL_DIR=$(BUILD)/fix/final CLOCK_DIR=$(BUILD)/fix/clock CLOCK_KEY=fix-clock

eco-fix-clock-report:
	$(MAKE) --no-print-directory clock-report FINAL_DIR=$(BUILD)/eco_fix/final CLOCK_DIR=$(BUILD)/eco_fix/clock CLOCK_KEY=eco-fix-clock

# HAND-OFF CONSTRAINTS
# Each handed-off SDC is read in a fresh timing session outside the project,
# with only the handed-off netlist and parasitics and the kit's Liberty, and
# its worst slack at each corner is set beside the sign-off's.
HANDOFF_REPORT ?= $(SIGNOFF_REPORT_DIR)/report.json
ECO_HANDOFF_REPORT ?= $(ECO_DIR)/signoff/report.json
.PHONY: handoff-check eco-handoff-check
handoff-check:
	@test -f $(FINAL_DIR)/fbc.v || { echo "handoff-check: $(FINAL_DIR)/fbc.v is missing, build the final layout first"; exit 1; }
	tclsh checks/handoff_check.tcl $(FINAL_DIR) $(HANDOFF_REPORT) $(LEVEL)

eco-handoff-check:
	@test -f $(ECO_FINAL_DIR)/fbc.v || { echo "eco-handoff-check: $(ECO_FINAL_DIR)/fbc.v is missing, build the ECO layout first"; exit 1; }
	tclsh checks/handoff_check.tcl $(ECO_FINAL_DIR) $(ECO_HANDOFF_REPORT)

# TIMING TARGETS
# The release's slack and port skew targets, judged on the figures that the
# sign-off command wrote for each revision, so it must have run first. The
# setup target is 0.30 ns for the 82 MHz revisions and 0.10 ns for the
# 100 MHz grade.
TIMING_REPORT_DIR ?= $(SIGNOFF_REPORT_DIR)
ECO_TIMING_REPORT_DIR ?= $(ECO_DIR)/signoff
FIX_TIMING_REPORT_DIR ?= $(BUILD)/fix/signoff
ECO_FIX_TIMING_REPORT_DIR ?= $(BUILD)/eco_fix/signoff
ifeq ($(GRADE),100)
TIMING_SETUP_MIN := 0.10
else
TIMING_SETUP_MIN := 0.30
endif
TIMING_HOLD_MIN := 0.05
TIMING_PORT_SKEW_MAX := 0.30
timing_target = python3 checks/timing_target.py $(1) $(TIMING_SETUP_MIN) $(TIMING_HOLD_MIN) $(TIMING_PORT_SKEW_MAX) $(2)

.PHONY: timing-targets eco-timing-targets fix-timing-targets eco-fix-timing-targets
timing-targets:
	$(call timing_target,$(TIMING_REPORT_DIR),$(KEY_PREFIX)timing)

eco-timing-targets:
	$(call timing_target,$(ECO_TIMING_REPORT_DIR),eco-timing)

fix-timing-targets:
	$(call timing_target,$(FIX_TIMING_REPORT_DIR),fix-timing)

eco-fix-timing-targets:
	$(call timing_target,$(ECO_FIX_TIMING_REPORT_DIR),eco-fix-timing)

# PORT GROUPS
# The worst setup slack of each port group on the final layout at ss, for the
# integration notes.
.PHONY: port-groups
port-groups:
	@test -f $(FINAL_DIR)/fbc_slow.spef || { echo "port-groups: $(FINAL_DIR)/fbc_slow.spef is missing, build the views first"; exit 1; }
	CORNERS=slow PORT_GROUP_GRADE=$(GRADE) $(call run_layout,checks/port_groups.tcl) > $(BUILD)/port_groups.log 2>&1 \
	  || (grep -E "Error|ERROR" $(BUILD)/port_groups.log | head; exit 1)
	grep "^port group" $(BUILD)/port_groups.log
