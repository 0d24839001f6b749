export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include flow/config.mk
include tools/tools.mk

# GRADE
# Each grade has its own build folder, constraints and sign-off configuration
# (flow/config.mk selects the grade). The 100 MHz grade's targets can also be
# named from the default grade as g100-TARGET.
ifeq ($(GRADE),100)
BUILD := build/g100
LEVEL := fbc_100
RUNS_SUFFIX := _100
else
BUILD := build
LEVEL := fbc
RUNS_SUFFIX :=
endif
SYNTH_DIR := $(BUILD)/synth
export FLOW_DIR := $(BUILD)/flow
export FINAL_DIR := $(BUILD)/final
export FLOW_SCRIPTS := flow
export SRAM_LIB_DIR := $(FLOW_DIR)/lib
export SRAM_LEF_DIR := $(FLOW_DIR)/lef
export NETLIST := $(SYNTH_DIR)/fbc.v
FILE_LIST ?= rtl/files.f
RTL_FILES := $(shell cat $(FILE_LIST))
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(SRAM_LIB_DIR)/$(master)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(SRAM_LEF_DIR)/$(master).lef)
MODE_CONSTRAINTS = constraints/$(LEVEL)_$(1).sdc
CONSTRAINTS := $(sort constraints/fbc.sdc $(SDC_FILE)) $(call MODE_CONSTRAINTS,func) $(call MODE_CONSTRAINTS,shift)

# Each stage logs its run time in the log's last line.
timed = /usr/bin/time -f "$(1): %e s elapsed, %M kB" -a -o $(2)

.PHONY: FORCE all synth floorplan place cts route final gds views congestion check_floorplan early equivalence clean model-test function ci picture fourstate signoff congestion-map
all: place check_floorplan

# The checks and the ECO revision use the folders above.
include checks/checks.mk
include eco/eco.mk
include eco/fix.mk
include eco/proof.mk
include checks/power.mk
include checks/gating.mk
include eco/fix_layout.mk

# SRAM VIEWS
# The flow reads copies of the SRAM views without their 0.04 ns input slew
# limit, which no cell meets; the constraints set the limit on those pins.
$(SRAM_LIB_DIR)/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The SRAM abstracts state no antenna gate area, so nets into them could break
# the antenna rule unseen. The flow reads copies that give each input pin the
# area of a small gate, so that antenna repair protects them.
$(SRAM_LEF_DIR)/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# SYNTHESIS
# The list of sources is kept beside the netlist, so that another list, not
# only a newer file, starts synthesis again.
synth: $(NETLIST)
$(SYNTH_DIR)/sources.txt: FORCE
	mkdir -p $(@D)
	echo "$(RTL_FILES)" | cmp -s - $@ || echo "$(RTL_FILES)" > $@
$(NETLIST): $(RTL_FILES) $(SYNTH_DIR)/sources.txt $(CONSTRAINTS) tools/synth.tcl $(SRAM_LIBS)
	mkdir -p $(SYNTH_DIR)
	$(call timed,synth,$(SYNTH_DIR)/synth.log) $(call run_synthesis,$(FILE_LIST),$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "$(SYNTH_SUMMARY)" $(SYNTH_DIR)/synth.log | tee $(SYNTH_DIR)/cell_count.txt

# FLOORPLAN
FLOORPLAN_SCRIPTS := flow/load.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/blockages.tcl \
  flow/pdn.tcl flow/scan_swap.tcl flow/stage_checks.tcl
floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(NETLIST) $(CONSTRAINTS) flow/config.mk $(FLOORPLAN_SCRIPTS) $(SRAM_LIBS) $(SRAM_LEFS)
	mkdir -p $(FLOW_DIR)
	$(call timed,floorplan,$(FLOW_DIR)/2_floorplan.log) $(call run_layout,flow/floorplan.tcl) > $(FLOW_DIR)/2_floorplan.log 2>&1 \
	  || (grep -E "FAULT|Error|ERROR" $(FLOW_DIR)/2_floorplan.log | head -20; exit 1)
	grep -E "^(floorplan|macro|row|band|pins|blockages|scan|stage)" $(FLOW_DIR)/2_floorplan.log

# PLACEMENT
PLACE_SCRIPTS := flow/load.tcl flow/place.tcl flow/scan_stitch.tcl flow/eco_rows.tcl flow/stage_checks.tcl \
  flow/spares.tcl flow/spare_check.tcl
place: $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb $(CONSTRAINTS) flow/config.mk $(PLACE_SCRIPTS)
	$(call timed,place,$(FLOW_DIR)/3_place.log) $(call run_layout,flow/place.tcl) > $(FLOW_DIR)/3_place.log 2>&1 \
	  || (grep -E "FAULT|Error|ERROR" $(FLOW_DIR)/3_place.log | head -20; exit 1)
	grep -E "^(scan|eco|spares|worst|tns|stage|Design area)" $(FLOW_DIR)/3_place.log

# CLOCK TREE
CTS_SCRIPTS := flow/load.tcl flow/cts.tcl flow/trunk.tcl flow/stage_checks.tcl flow/spare_check.tcl
cts: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb $(CONSTRAINTS) flow/config.mk $(CTS_SCRIPTS)
	$(call timed,cts,$(FLOW_DIR)/4_cts.log) $(call run_layout,flow/cts.tcl) > $(FLOW_DIR)/4_cts.log 2>&1 \
	  || (grep -E "FAULT|Error|ERROR" $(FLOW_DIR)/4_cts.log | head -20; exit 1)
	grep -E "^(worst|tns|stage|spares|Design area)" $(FLOW_DIR)/4_cts.log

# ROUTING
ROUTE_SCRIPTS := flow/load.tcl flow/route.tcl flow/trunk.tcl flow/cut_resistance.tcl flow/spare_check.tcl
route: $(FLOW_DIR)/5_route.odb
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_cts.odb $(CONSTRAINTS) flow/config.mk $(ROUTE_SCRIPTS)
	$(call timed,route,$(FLOW_DIR)/5_route.log) $(call run_layout,flow/route.tcl) > $(FLOW_DIR)/5_route.log 2>&1 \
	  || (grep -E "Error|ERROR" $(FLOW_DIR)/5_route.log | head -20; exit 1)
	grep -E "$(ROUTE_SUMMARY)" $(FLOW_DIR)/5_route.log

# FINAL LAYOUT AND GDS
# The stream is merged by KLayout from the final DEF and the cells' and SRAMs'
# layouts; its technology file finds the LEFs relative to the DEF's folder.
FINAL_SCRIPTS := flow/load.tcl flow/final.tcl flow/spare_check.tcl
final: $(FINAL_DIR)/fbc.def
$(FINAL_DIR)/fbc.def: $(FLOW_DIR)/5_route.odb flow/config.mk $(FINAL_SCRIPTS)
	$(call timed,final,$(FLOW_DIR)/6_final.log) $(call run_layout,flow/final.tcl) > $(FLOW_DIR)/6_final.log 2>&1 \
	  || (grep -E "FAULT|Error|ERROR" $(FLOW_DIR)/6_final.log | head -20; exit 1)
	grep -E "^spares" $(FLOW_DIR)/6_final.log

gds: $(FINAL_DIR)/fbc.gds
$(FINAL_DIR)/klayout.lyt: $(FINAL_DIR)/fbc.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS) \
	  --reference-dir $(FINAL_DIR)
$(FINAL_DIR)/fbc.gds: $(FINAL_DIR)/fbc.def $(FINAL_DIR)/klayout.lyt
	klayout -zz -rd design_name=fbc -rd in_def=$(FINAL_DIR)/fbc.def \
	  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/*.gds) $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/6_gds.log 2>&1 || (tail $(FLOW_DIR)/6_gds.log; exit 1)

# HAND-OFF VIEWS
# Parasitics and a timing view for each corner, each in a session of its own,
# so that no corner's clock-to-output leaks into another's view.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
views: $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/fbc_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(FINAL_DIR)/$(LEVEL)_$(mode).sdc) $(FINAL_DIR)/fbc.gds
$(FINAL_DIR)/fbc_%.lib: $(FINAL_DIR)/fbc_%.spef flow/views.tcl $(CONSTRAINTS)
	CORNERS=$* $(call run_layout,flow/views.tcl) > $(FLOW_DIR)/7_views_$*.log 2>&1 \
	  || (grep -E "Error|ERROR" $(FLOW_DIR)/7_views_$*.log | head; exit 1)

# The parasitics are extracted by OpenROAD from the final DEF, as at sign-off
# (tools/README.rst says why).
run_extraction = openroad -no_init -threads $(THREADS) -exit flow/extract.tcl
.PRECIOUS: $(FINAL_DIR)/fbc_%.spef $(BUILD)/eco/final/fbc_%.spef
$(FINAL_DIR)/fbc_%.spef: $(FINAL_DIR)/fbc.def flow/extract.tcl flow/load.tcl flow/cut_resistance.tcl
	CORNERS=$* $(run_extraction) > $(FLOW_DIR)/7_extract_$*.log 2>&1 \
	  || (grep -E "Error|ERROR" $(FLOW_DIR)/7_extract_$*.log | head; exit 1)

# Each mode's constraints are written out with the built tree, in a session
# that holds every corner's parasitics, so that they load without the project.
$(FINAL_DIR)/$(LEVEL)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/fbc_$(corner).lib) flow/handoff_sdc.tcl $(CONSTRAINTS)
	CORNERS="$(VIEW_CORNERS)" SDC_FILE=$(call MODE_CONSTRAINTS,$*) $(call run_layout,flow/handoff_sdc.tcl) \
	  > $(FLOW_DIR)/7_sdc_$*.log 2>&1 || (grep -E "Error|ERROR" $(FLOW_DIR)/7_sdc_$*.log | head; exit 1)

# CHECKS
check_floorplan: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/3_place.odb
	status=0; for stage in floorplan:2_floorplan placed:3_place; do \
	  CHECK_STAGE=$${stage%%:*} CHECK_DB=$(FLOW_DIR)/$${stage#*:}.odb $(call run_layout,flow/check_floorplan.tcl) \
	    > $(FLOW_DIR)/check_$${stage%%:*}.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|check)" $(FLOW_DIR)/check_$${stage%%:*}.log; \
	done; exit $$status

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/$(LEVEL).toml --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff/early

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(FINAL_DIR)

# EQUIVALENCE
# The last netlist of the flow against the RTL.
equivalence: $(FLOW_DIR)/3_place.odb
	$(call run_equivalence,$(FLOW_DIR)/3_place.v)

# CONGESTION ESTIMATE
# A global route of the placed design, ahead of the clock tree.
congestion: $(FLOW_DIR)/3_place.odb
	$(call timed,global route,$(FLOW_DIR)/5_1_grt.log) $(call run_layout,flow/global_route.tcl) > $(FLOW_DIR)/5_1_grt.log 2>&1 \
	  || (grep -E "Error|ERROR" $(FLOW_DIR)/5_1_grt.log | head; exit 1)
	grep -E "overflow|Total|worst|tns|elapsed" $(FLOW_DIR)/5_1_grt.log | tail -20

# MODEL AND FUNCTION
model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

SIGNOFF_CORES ?= 8
function:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed; the last line counts them.
CI_STEPS := model-test function place check_floorplan equivalence early g100-place g100-check_floorplan g100-equivalence g100-early
ci:
	@pass=0; fail=0; for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); \
	  else fail=$$((fail + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$pass passed, $$fail failed"; test $$fail -eq 0

# LAYOUT PICTURE
# runs/layout.png is made here from the final DEF and committed with the records.
picture: $(FINAL_DIR)/fbc.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/fbc.def PICTURE_PNG=$(BUILD)/layout.png \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || (tail $(BUILD)/picture.log; exit 1)
	convert $(BUILD)/layout.png -colors 48 runs/layout$(RUNS_SUFFIX).png

# PROJECT CHECKS
fourstate:
	tools/fourstate.sh

# SIGN-OFF
# Rebuilds the base and ECO revisions from the committed files, the two fix
# revisions from their final layouts and the 100 MHz grade's base from the
# committed files, runs the sign-off command on each of the five, one after
# another, with the project's own checks that it does not make, and last the
# release's targets: the power of each operating mode of the base and ECO
# revisions and of the grade, and the slack and port skew of all five
# sign-offs. Every step runs even where an earlier one failed, and make
# fails at the end if one did. A missed target that signoff/pending lists is
# printed as open and fails nothing. SIGNOFF_FLAGS=--release applies the
# release bars to each sign-off. With GRADE=100 only the grade is signed off.
# The simulations of the RTL alone (fourstate, gate-rule, gating-trace) run
# with the default grade's sign-off and serve both grades.
SIGNOFF_FLAGS ?=
ifeq ($(GRADE),100)
SIGNOFF_VIEWS := views
SIGNOFF_STEPS := base-signoff signoff-targets
LEVEL_CHECKS := scan-sim clock-report check_floorplan handoff-check
TARGET_STEPS := power-modes timing-targets
else
SIGNOFF_VIEWS := views picture congestion-map eco-views fix-views eco-fix-views g100-views
SIGNOFF_STEPS := base-signoff eco-signoff eco-spare-trial fix-signoff eco-fix-signoff g100-base-signoff fix-clock-report eco-fix-clock-report signoff-targets
LEVEL_CHECKS := fourstate gate-rule gating-trace scan-sim clock-report check_floorplan handoff-check
TARGET_STEPS := power-modes eco-power-modes g100-power-modes \
  timing-targets eco-timing-targets fix-timing-targets eco-fix-timing-targets g100-timing-targets
endif
.PHONY: base-signoff signoff-targets
signoff: $(SIGNOFF_VIEWS)
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed or is open"

base-signoff:
	status=0; signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory -k $(LEVEL_CHECKS) || status=1; \
	  exit $$status

signoff-targets:
	$(MAKE) --no-print-directory -k -j 3 $(TARGET_STEPS) SIGNOFF_CORES=4

# THE 100 MHZ GRADE FROM THE DEFAULT ONE
# make g100-route is make GRADE=100 route. SIGNOFF_FLAGS and the other
# variables of the command line pass through.
g100-%:
	$(MAKE) --no-print-directory GRADE=100 $*

# CLOCK MAP
# runs/clock_tree.png draws the clk tree's cells and nets over the macro
# outlines from the final DEF (flow/clock_map.py): what runs in every cycle,
# the gates with their ribs, the delay cells and the builder's branches.
.PHONY: clock-map
clock-map: $(FINAL_DIR)/fbc.def
	python3 flow/clock_map.py $(FINAL_DIR)/fbc.def runs/clock_tree$(RUNS_SUFFIX).png

# CONGESTION MAP
# runs/congestion.png marks the global-route edges over the adjusted capacity
# on the macro outlines, from the final global route's report.
congestion-map: $(FINAL_DIR)/fbc.def
	python3 flow/congestion_map.py $(FINAL_DIR)/fbc.def $(FLOW_DIR)/5_1_congestion_final.rpt runs/congestion$(RUNS_SUFFIX).png
