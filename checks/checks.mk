# PROJECT CHECKS ON THE FINAL LAYOUT
# Both read the final netlist or layout as it stands and never rebuild it.
FINAL_DIR ?= build/final
CHECK_THREADS := 4

.PHONY: scan-sim clock-report

# SCAN SHIFT SIMULATION
# The chain lengths are traced from the netlist itself and given to the
# testbench, which then expects each pattern back after exactly that many
# cycles.
SCAN_DIR := build/scan
scan-sim:
	@test -f $(FINAL_DIR)/fbc.v || { echo "scan-sim: $(FINAL_DIR)/fbc.v is missing, build the final layout first"; exit 1; }
	mkdir -p $(SCAN_DIR)
	tclsh checks/scan/scan_chains.tcl $(FINAL_DIR)/fbc.v > $(SCAN_DIR)/chains.txt; status=$$?; \
	  cat $(SCAN_DIR)/chains.txt; exit $$status
	SCAN_SIM_THREADS=$(CHECK_THREADS) tools/scan_sim.sh $(FINAL_DIR)/fbc.v $(SCAN_DIR)/chains.txt $(SCAN_DIR)/scan_sim.log

# CLOCK TREE REPORT
CLOCK_DIR := build/clock
clock-report:
	@test -f $(FINAL_DIR)/fbc.def || { echo "clock-report: $(FINAL_DIR)/fbc.def is missing, build the final layout first"; exit 1; }
	mkdir -p $(CLOCK_DIR)
	FINAL_DIR=$(FINAL_DIR) CLOCK_REPORT_DIR=$(CLOCK_DIR) CHECK_THREADS=$(CHECK_THREADS) \
	  openroad -no_init -exit checks/clock_report.tcl > $(CLOCK_DIR)/clock_report.log 2>&1; status=$$?; \
	  sed -n '/^clock-path slew limit/,$$p' $(CLOCK_DIR)/clock_report.log; \
	  grep -E "^Error|^\[ERROR" $(CLOCK_DIR)/clock_report.log; \
	  test $$status -eq 0 && grep -q "^CLOCK REPORT PASS" $(CLOCK_DIR)/clock_report.log

# HAND-OFF CONSTRAINTS
# Each handed-off SDC is read in a fresh timing session outside the project,
# with only the handed-off netlist and parasitics and the kit's Liberty, and
# its worst slack at each corner is set beside the sign-off's.
HANDOFF_REPORT ?= build/signoff/fbc/report.json
ECO_HANDOFF_REPORT ?= $(ECO_DIR)/signoff/report.json
.PHONY: handoff-check eco-handoff-check
handoff-check:
	@test -f $(FINAL_DIR)/fbc.v || { echo "handoff-check: $(FINAL_DIR)/fbc.v is missing, build the final layout first"; exit 1; }
	tclsh checks/handoff_check.tcl $(FINAL_DIR) $(HANDOFF_REPORT)

eco-handoff-check:
	@test -f $(ECO_FINAL_DIR)/fbc.v || { echo "eco-handoff-check: $(ECO_FINAL_DIR)/fbc.v is missing, build the ECO layout first"; exit 1; }
	tclsh checks/handoff_check.tcl $(ECO_FINAL_DIR) $(ECO_HANDOFF_REPORT)
