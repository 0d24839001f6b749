# METAL FIX LAYOUT
# The core reset fix is made on a copy of each revision's final database by
# reconnecting spare cells (flow/metal_fix.tcl): fbc_fix from the base,
# fbc_eco_fix from the step ECO. The revision's DEF is kept beside the copy
# as the start of the frozen comparison.
FIX_LAYOUT_DIR := $(BUILD)/fix
FIX_FINAL_DIR := $(FIX_LAYOUT_DIR)/final
ECO_FIX_LAYOUT_DIR := $(BUILD)/eco_fix
ECO_FIX_FINAL_DIR := $(ECO_FIX_LAYOUT_DIR)/final
FIX_SCRIPTS := flow/metal_fix.tcl flow/spare_check.tcl flow/layer_changes.py flow/load.tcl flow/config.mk eco/fix_layout.mk $(CONSTRAINTS)
FIX_FROZEN_LAYERS := met4,via3,met5,via4
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef

.PHONY: fix-layout fix-gds fix-views fix-scan-sim fix-signoff eco-fix-layout eco-fix-gds eco-fix-views eco-fix-scan-sim eco-fix-signoff

# The fix's log ends with the layer comparison of the start and final DEF:
# cells, reconnected nets and rerouted nets layer by layer. A change on a
# frozen layer or to any cell removes the final DEF and stops the build.
define metal_fix
	mkdir -p $(1)/final $(1)/layout
	FIX_START=$(1)/start.odb FIX_OUT=$(1)/final FIX_REPORTS=$(1)/layout \
	  $(call timed,metal fix,$(1)/metal_fix.log) $(call run_layout,flow/metal_fix.tcl) > $(1)/metal_fix.log 2>&1 \
	  || (grep -E "Error|ERROR" $(1)/metal_fix.log | head -20; exit 1)
	python3 flow/layer_changes.py $(1)/start.def $(1)/final/fbc.def $(TECH_LEF) --frozen $(FIX_FROZEN_LAYERS) \
	  >> $(1)/metal_fix.log 2>&1 || (grep -E "^layers" $(1)/metal_fix.log; rm -f $(1)/final/fbc.def; exit 1)
	grep -E "^fix: (spare |read|write|.* (clocked|reset|in the scan chain) |.*routed anew|slack|slew|.*clock pin slew)|^layers: [^n]" $(1)/metal_fix.log
endef

define fix_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt --output $(1)/final/klayout.lyt \
	  --lef-files $(TECH_LEF) $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS) \
	  --reference-dir $(1)/final
	klayout -zz -rd design_name=fbc -rd in_def=$(1)/final/fbc.def \
	  -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/*.gds) $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)" \
	  -rd seal_file="" -rd out_file=$(1)/final/fbc.gds -rd tech_file=$(1)/final/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || (tail $(1)/gds.log; exit 1)
endef

# BASE REVISION
fix-layout: $(FIX_FINAL_DIR)/fbc.def
$(FIX_LAYOUT_DIR)/start.odb: $(FINAL_DIR)/fbc.def
	mkdir -p $(FIX_LAYOUT_DIR)
	cp $(FINAL_DIR)/fbc.odb $@
	cp $(FINAL_DIR)/fbc.def $(FIX_LAYOUT_DIR)/start.def
$(FIX_FINAL_DIR)/fbc.def: $(FIX_LAYOUT_DIR)/start.odb $(FIX_SCRIPTS)
	$(call metal_fix,$(FIX_LAYOUT_DIR))

fix-gds: $(FIX_FINAL_DIR)/fbc.gds
$(FIX_FINAL_DIR)/fbc.gds: $(FIX_FINAL_DIR)/fbc.def
	$(call fix_gds,$(FIX_LAYOUT_DIR))

# STEP ECO REVISION
eco-fix-layout: $(ECO_FIX_FINAL_DIR)/fbc.def
$(ECO_FIX_LAYOUT_DIR)/start.odb: $(ECO_FINAL_DIR)/fbc.def
	mkdir -p $(ECO_FIX_LAYOUT_DIR)
	cp $(ECO_FINAL_DIR)/fbc.odb $@
	cp $(ECO_FINAL_DIR)/fbc.def $(ECO_FIX_LAYOUT_DIR)/start.def
$(ECO_FIX_FINAL_DIR)/fbc.def: $(ECO_FIX_LAYOUT_DIR)/start.odb $(FIX_SCRIPTS)
	$(call metal_fix,$(ECO_FIX_LAYOUT_DIR))

eco-fix-gds: $(ECO_FIX_FINAL_DIR)/fbc.gds
$(ECO_FIX_FINAL_DIR)/fbc.gds: $(ECO_FIX_FINAL_DIR)/fbc.def
	$(call fix_gds,$(ECO_FIX_LAYOUT_DIR))

# HAND-OFF VIEWS
# The same views as the base revision's, each corner in a session of its own.
FIX_VIEW_CORNERS := slow typical fast
FIX_VIEW_MODES := func shift
.PRECIOUS: $(FIX_FINAL_DIR)/fbc_%.spef $(ECO_FIX_FINAL_DIR)/fbc_%.spef

fix-views: $(foreach corner,$(FIX_VIEW_CORNERS),$(FIX_FINAL_DIR)/fbc_$(corner).lib) \
  $(foreach mode,$(FIX_VIEW_MODES),$(FIX_FINAL_DIR)/fbc_$(mode).sdc) $(FIX_FINAL_DIR)/fbc.gds
$(FIX_FINAL_DIR)/fbc_%.spef: $(FIX_FINAL_DIR)/fbc.def flow/extract.tcl flow/load.tcl flow/cut_resistance.tcl
	FINAL_DIR=$(FIX_FINAL_DIR) CORNERS=$* $(run_extraction) > $(FIX_LAYOUT_DIR)/extract_$*.log 2>&1 \
	  || (grep -E "Error|ERROR" $(FIX_LAYOUT_DIR)/extract_$*.log | head; exit 1)
$(FIX_FINAL_DIR)/fbc_%.lib: $(FIX_FINAL_DIR)/fbc_%.spef flow/views.tcl $(CONSTRAINTS)
	FINAL_DIR=$(FIX_FINAL_DIR) CORNERS=$* $(call run_layout,flow/views.tcl) > $(FIX_LAYOUT_DIR)/views_$*.log 2>&1 \
	  || (grep -E "Error|ERROR" $(FIX_LAYOUT_DIR)/views_$*.log | head; exit 1)
$(FIX_FINAL_DIR)/fbc_%.sdc: $(foreach corner,$(FIX_VIEW_CORNERS),$(FIX_FINAL_DIR)/fbc_$(corner).lib) flow/handoff_sdc.tcl $(CONSTRAINTS)
	FINAL_DIR=$(FIX_FINAL_DIR) CORNERS="$(FIX_VIEW_CORNERS)" SDC_FILE=constraints/fbc_$*.sdc $(call run_layout,flow/handoff_sdc.tcl) \
	  > $(FIX_LAYOUT_DIR)/sdc_$*.log 2>&1 || (grep -E "Error|ERROR" $(FIX_LAYOUT_DIR)/sdc_$*.log | head; exit 1)

eco-fix-views: $(foreach corner,$(FIX_VIEW_CORNERS),$(ECO_FIX_FINAL_DIR)/fbc_$(corner).lib) \
  $(foreach mode,$(FIX_VIEW_MODES),$(ECO_FIX_FINAL_DIR)/fbc_$(mode).sdc) $(ECO_FIX_FINAL_DIR)/fbc.gds
$(ECO_FIX_FINAL_DIR)/fbc_%.spef: $(ECO_FIX_FINAL_DIR)/fbc.def flow/extract.tcl flow/load.tcl flow/cut_resistance.tcl
	FINAL_DIR=$(ECO_FIX_FINAL_DIR) CORNERS=$* $(run_extraction) > $(ECO_FIX_LAYOUT_DIR)/extract_$*.log 2>&1 \
	  || (grep -E "Error|ERROR" $(ECO_FIX_LAYOUT_DIR)/extract_$*.log | head; exit 1)
$(ECO_FIX_FINAL_DIR)/fbc_%.lib: $(ECO_FIX_FINAL_DIR)/fbc_%.spef flow/views.tcl $(CONSTRAINTS)
	FINAL_DIR=$(ECO_FIX_FINAL_DIR) CORNERS=$* $(call run_layout,flow/views.tcl) > $(ECO_FIX_LAYOUT_DIR)/views_$*.log 2>&1 \
	  || (grep -E "Error|ERROR" $(ECO_FIX_LAYOUT_DIR)/views_$*.log | head; exit 1)
$(ECO_FIX_FINAL_DIR)/fbc_%.sdc: $(foreach corner,$(FIX_VIEW_CORNERS),$(ECO_FIX_FINAL_DIR)/fbc_$(corner).lib) flow/handoff_sdc.tcl $(CONSTRAINTS)
	FINAL_DIR=$(ECO_FIX_FINAL_DIR) CORNERS="$(FIX_VIEW_CORNERS)" SDC_FILE=constraints/fbc_$*.sdc $(call run_layout,flow/handoff_sdc.tcl) \
	  > $(ECO_FIX_LAYOUT_DIR)/sdc_$*.log 2>&1 || (grep -E "Error|ERROR" $(ECO_FIX_LAYOUT_DIR)/sdc_$*.log | head; exit 1)

# SCAN SHIFT SIMULATION
# The two spare flops join an apb_pclk chain, so the chains are traced and
# shifted again on each fix netlist.
define fix_scan_sim
	mkdir -p $(1)/scan
	tclsh checks/scan/scan_chains.tcl $(1)/final/fbc.v > $(1)/scan/chains.txt; status=$$?; \
	  cat $(1)/scan/chains.txt; exit $$status
	SCAN_SIM_THREADS=$(CHECK_THREADS) tools/scan_sim.sh $(1)/final/fbc.v $(1)/scan/chains.txt $(1)/scan/scan_sim.log
endef

fix-scan-sim: $(FIX_FINAL_DIR)/fbc.def
	$(call fix_scan_sim,$(FIX_LAYOUT_DIR))

eco-fix-scan-sim: $(ECO_FIX_FINAL_DIR)/fbc.def
	$(call fix_scan_sim,$(ECO_FIX_LAYOUT_DIR))

# SIGN-OFF
# The resynthesis of the patched RTL (make fix-synth, eco-fix-synth) is the
# reference of the equivalence check.
fix-signoff: fix-layout fix-gds fix-synth fix-views
	status=0; signoff run signoff/fbc_fix.toml -j $(SIGNOFF_CORES) --out $(FIX_LAYOUT_DIR)/signoff $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory -k fix-scan-sim fix-fourstate fix-handoff-check || status=1; \
	  exit $$status

eco-fix-signoff: eco-fix-layout eco-fix-gds eco-fix-synth eco-fix-views
	status=0; signoff run signoff/fbc_eco_fix.toml -j $(SIGNOFF_CORES) --out $(ECO_FIX_LAYOUT_DIR)/signoff $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory -k eco-fix-scan-sim eco-fix-fourstate eco-fix-handoff-check || status=1; \
	  exit $$status

# HAND-OFF CONSTRAINTS
# Each fix revision's handed-off SDC, timed alone on its views' netlist and
# parasitics, against its own sign-off.
.PHONY: fix-handoff-check eco-fix-handoff-check
fix-handoff-check:
	tclsh checks/handoff_check.tcl $(FIX_FINAL_DIR) $(FIX_LAYOUT_DIR)/signoff/report.json

eco-fix-handoff-check:
	tclsh checks/handoff_check.tcl $(ECO_FIX_FINAL_DIR) $(ECO_FIX_LAYOUT_DIR)/signoff/report.json
