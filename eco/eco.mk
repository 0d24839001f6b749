# STEP INCREMENT ECO
# The base design rebuilds from the committed files; the ECO revision is made
# from a patched copy of its sources and the base's final database.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_PATCHES := eco/fbc_rc.patch eco/tb.patch

# Setup margin of the ECO's own repair, above the release's +0.30 ns target:
# its new gates load the step registers' outputs, which feed the encoder's
# group unit, the worst path of the base.
export ECO_SETUP_MARGIN := 0.4
# With 1 the ECO may also resize the base's buffers and inverters whose nets
# its new gates read (flow/eco.tcl). On the gated-rib base it changed one
# inverter and left the ECO's setup where it was (+0.418 against +0.419 ns
# without), so every base cell is held.
export ECO_RESIZE_READ := 0
ECO_FILE_LIST := $(ECO_SRC)/rtl/files.f
ECO_NETLIST := $(ECO_SYNTH_DIR)/fbc.v

.PHONY: eco eco-rtl eco-synth eco-layout eco-gds eco-views eco-equivalence eco-frozen eco-scan-sim eco-fourstate eco-clock-report eco-signoff eco-clean
eco: eco-layout eco-gds eco-equivalence eco-frozen eco-scan-sim

# PATCHED SOURCES
eco-rtl: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) $(FILE_LIST)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(FILE_LIST) > $(ECO_FILE_LIST)
	touch $@

# BENCH VECTORS
# Cases whose vectors the step increment changes have a rule-coded copy in
# tests/cases_eco, which the patched bench reads in place of the base vectors.
# The copies are committed, and the model tests check them against the
# generator.
.PHONY: eco-cases
eco-cases:
	python3 model/gen_eco_cases.py

# SYNTHESIS
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_SRC)/patched $(CONSTRAINTS) tools/synth.tcl $(SRAM_LIBS)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call timed,synth,$(ECO_SYNTH_DIR)/synth.log) $(call run_synthesis,$(ECO_FILE_LIST),$(ECO_SYNTH_DIR)) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep -E "$(SYNTH_SUMMARY)" $(ECO_SYNTH_DIR)/synth.log | tee $(ECO_SYNTH_DIR)/cell_count.txt

# LAYOUT
# The ECO script edits a copy of the base's final database. The base DEF is
# kept beside it as the start of the frozen comparison.
eco-layout: $(ECO_FINAL_DIR)/fbc.def
$(ECO_DIR)/start.odb: $(FINAL_DIR)/fbc.def
	mkdir -p $(ECO_DIR)
	cp $(FINAL_DIR)/fbc.odb $@
	cp $(FINAL_DIR)/fbc.def $(ECO_DIR)/start.def
$(ECO_FINAL_DIR)/fbc.def: $(ECO_DIR)/start.odb $(ECO_NETLIST) flow/eco.tcl flow/load.tcl flow/spare_check.tcl flow/config.mk eco/eco.mk $(CONSTRAINTS)
	mkdir -p $(ECO_FINAL_DIR)
	ECO_START=$(ECO_DIR)/start.odb ECO_NETLIST=$(ECO_NETLIST) ECO_OUT=$(ECO_FINAL_DIR) ECO_REPORTS=$(ECO_DIR) \
	  $(call timed,eco,$(ECO_DIR)/eco.log) $(call run_layout,flow/eco.tcl) > $(ECO_DIR)/eco.log 2>&1 \
	  || (grep -E "Error|ERROR" $(ECO_DIR)/eco.log | head -20; exit 1)
	grep -E "^(eco|spares|worst|tns)|violations|elapsed" $(ECO_DIR)/eco.log

eco-gds: $(ECO_FINAL_DIR)/fbc.gds
$(ECO_FINAL_DIR)/klayout.lyt: $(ECO_FINAL_DIR)/fbc.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS) \
	  --reference-dir $(ECO_FINAL_DIR)
$(ECO_FINAL_DIR)/fbc.gds: $(ECO_FINAL_DIR)/fbc.def $(ECO_FINAL_DIR)/klayout.lyt
	klayout -zz -rd design_name=fbc -rd in_def=$(ECO_FINAL_DIR)/fbc.def \
	  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/*.gds) $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_FINAL_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1 || (tail $(ECO_DIR)/gds.log; exit 1)

# HAND-OFF VIEWS
# The same views as the base revision's, each corner in a session of its own,
# from the ECO's final database.
ECO_VIEW_CORNERS := slow typical fast
ECO_VIEW_MODES := func shift
eco-views: $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_FINAL_DIR)/fbc_$(corner).lib) \
  $(foreach mode,$(ECO_VIEW_MODES),$(ECO_FINAL_DIR)/fbc_$(mode).sdc) $(ECO_FINAL_DIR)/fbc.gds
$(ECO_FINAL_DIR)/fbc_%.spef: $(ECO_FINAL_DIR)/fbc.def flow/extract.tcl flow/load.tcl flow/cut_resistance.tcl
	FINAL_DIR=$(ECO_FINAL_DIR) CORNERS=$* $(run_extraction) > $(ECO_DIR)/extract_$*.log 2>&1 \
	  || (grep -E "Error|ERROR" $(ECO_DIR)/extract_$*.log | head; exit 1)
$(ECO_FINAL_DIR)/fbc_%.lib: $(ECO_FINAL_DIR)/fbc_%.spef flow/views.tcl $(CONSTRAINTS)
	FINAL_DIR=$(ECO_FINAL_DIR) CORNERS=$* $(call run_layout,flow/views.tcl) > $(ECO_DIR)/views_$*.log 2>&1 \
	  || (grep -E "Error|ERROR" $(ECO_DIR)/views_$*.log | head; exit 1)
$(ECO_FINAL_DIR)/fbc_%.sdc: $(foreach corner,$(ECO_VIEW_CORNERS),$(ECO_FINAL_DIR)/fbc_$(corner).lib) flow/handoff_sdc.tcl $(CONSTRAINTS)
	FINAL_DIR=$(ECO_FINAL_DIR) CORNERS="$(ECO_VIEW_CORNERS)" SDC_FILE=constraints/fbc_$*.sdc $(call run_layout,flow/handoff_sdc.tcl) \
	  > $(ECO_DIR)/sdc_$*.log 2>&1 || (grep -E "Error|ERROR" $(ECO_DIR)/sdc_$*.log | head; exit 1)

# EQUIVALENCE
# Two jobs, each in a folder of its own. The first proves the patched
# synthesis against the patched RTL, with that synthesis's stages as hints,
# and the second the final netlist against the patched synthesis, register
# by register. A single job from the RTL to the final netlist ended
# undecided, because it pairs registers freely and so cannot take the
# layout's copies of clock gates (tools/README.rst). The base synthesis's
# stages are left out of the first job, since beside the patched ones they
# kept the search from a result within 1,800 s.
define eco_newline


endef
eco_job = $(subst tools/$(EQUIVALENCE_TOOL).yaml,tools/$(EQUIVALENCE_TOOL)_eco.yaml,$(value run_equivalence))
$(eval define run_eco_equivalence$(eco_newline)$(eco_job)$(eco_newline)endef)
.PHONY: eco-equivalence-synth eco-equivalence-layout
eco-equivalence: eco-equivalence-synth eco-equivalence-layout

eco-equivalence-synth: private FILE_LIST := $(ECO_FILE_LIST)
eco-equivalence-synth: private SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-equivalence-synth: private EQUIVALENCE_DIR = $(realpath $(ECO_DIR))/equivalence/synth
eco-equivalence-synth: $(ECO_NETLIST)
	$(call run_eco_equivalence,$(ECO_NETLIST))

eco-equivalence-layout: private EQUIVALENCE_DIR = $(realpath $(ECO_DIR))/equivalence/layout
eco-equivalence-layout: $(ECO_FINAL_DIR)/fbc.def
	$(call run_netlist_equivalence,$(ECO_NETLIST),$(ECO_FINAL_DIR)/fbc.v)

# FROZEN LAYOUT
# The sign-off command compares the grid on met5 only, because the macros and
# the met1 and met4 grid share layers with the routing. This check compares
# the macros' places and the special nets of the start and final DEF.
eco-frozen: $(ECO_FINAL_DIR)/fbc.def
	python3 checks/frozen_layout.py $(ECO_DIR)/start.def $(ECO_FINAL_DIR)/fbc.def $(SRAM_LEFS)

# SPARE-CELL TRIAL
# The cells that the step ECO added, rewritten as cells of the spare mix and
# each given the nearest free spare of its kind in the base layout within
# the specification's 300 um reach (checks/spare_trial.py). A trial of the
# mix and reach, not a build: nothing is placed, routed or timed. It fails
# when any cell of the change, repair buffers and diodes included, does not
# fit.
.PHONY: eco-spare-trial
eco-spare-trial: $(ECO_FINAL_DIR)/fbc.def
	python3 checks/spare_trial.py $(ECO_DIR)/start.def $(ECO_FINAL_DIR)/fbc.def \
	  $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  > $(ECO_DIR)/spare_trial.txt; status=$$?; grep -v "^  " $(ECO_DIR)/spare_trial.txt; exit $$status

# SCAN SHIFT SIMULATION
# The project's shift simulation, on the ECO netlist with its longer chains
eco-scan-sim: $(ECO_FINAL_DIR)/fbc.def
	mkdir -p $(ECO_DIR)/scan
	tclsh checks/scan/scan_chains.tcl $(ECO_FINAL_DIR)/fbc.v > $(ECO_DIR)/scan/chains.txt; status=$$?; \
	  cat $(ECO_DIR)/scan/chains.txt; exit $$status
	SCAN_SIM_THREADS=$(CHECK_THREADS) tools/scan_sim.sh $(ECO_FINAL_DIR)/fbc.v $(ECO_DIR)/scan/chains.txt $(ECO_DIR)/scan/scan_sim.log

# FOUR-STATE AND CLOCK REPORT
# The project's four-state run on the patched RTL, and its clock-tree report
# at each corner on the ECO layout.
eco-fourstate: $(ECO_SRC)/patched
	tools/fourstate.sh $(ECO_FILE_LIST)

eco-clock-report: $(ECO_FINAL_DIR)/fbc.def
	$(MAKE) --no-print-directory clock-report FINAL_DIR=$(ECO_FINAL_DIR) CLOCK_DIR=$(ECO_DIR)/clock CLOCK_KEY=eco-clock

# SIGN-OFF
eco-signoff: eco-layout eco-gds
	status=0; signoff run signoff/fbc_eco.toml -j $(SIGNOFF_CORES) --out $(ECO_DIR)/signoff $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory -k eco-equivalence eco-frozen eco-scan-sim eco-fourstate eco-clock-report eco-handoff-check || status=1; \
	  exit $$status

eco-clean:
	rm -rf $(ECO_DIR)
