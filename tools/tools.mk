# SYNTHESIS
SYNTHESIS_TOOL := gatesyn
run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl $(1) $(2) $(SRAM_LIB_DIR) $(THREADS)

# LOG SUMMARIES
# Lines of the tools' logs that the make rules print after a stage
SYNTH_SUMMARY = FLOW-040|cells$$
ROUTE_SUMMARY = ^(worst|tns)|GRT-9010|violations|elapsed

# LAYOUT
# The layout scripts keep to OpenROAD's commands, which this tool takes.
LAYOUT_TOOL := laypnr
run_layout = $(LAYOUT_TOOL) -threads $(THREADS) -exit $(1)

# EQUIVALENCE
EQUIVALENCE_TOOL := eqcheck
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below. The scan
# outputs leave both designs, and the job holds scan_en at 0.
EQUIVALENCE_DIR = $(realpath $(BUILD))/eqcheck
define run_equivalence
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTHESIS_TOOL) ref --top fbc --lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  $(foreach lib,$(SRAM_LIBS),--lib $(lib)) --remove-port scan_out -o $(EQUIVALENCE_DIR)/in/ref.v -f $(FILE_LIST) \
	  > $(EQUIVALENCE_DIR)/ref.log 2>&1 || (tail $(EQUIVALENCE_DIR)/ref.log; exit 1)
	perl -0pe 's/,\s*scan_out\);/);/; s/output \[7:0\] scan_out;/wire [7:0] scan_out;/' $(1) > $(EQUIVALENCE_DIR)/in/net.v
	! grep -q "output \[7:0\] scan_out" $(EQUIVALENCE_DIR)/in/net.v
	cp $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(EQUIVALENCE_DIR)/in/cells.lib
	cp $(SRAM_LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(EQUIVALENCE_DIR)/in/sram_512x32.lib
	cp $(SRAM_LIB_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib $(EQUIVALENCE_DIR)/in/sram_256x32.lib
	cp -r $(realpath $(SYNTH_DIR))/stages $(EQUIVALENCE_DIR)/in/stages
	cp tools/eqcheck.yaml $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

# A netlist of the layout against the synthesis netlist that it was laid out
# from, register by register. The layout's copies of a clock gate may stand
# for the synthesis's one gate, which the free pairing of the RTL jobs does
# not allow. Arguments: synthesis netlist, layout netlist.
define run_netlist_equivalence
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	perl -0pe 's/,\s*scan_out\);/);/; s/output \[7:0\] scan_out;/wire [7:0] scan_out;/' $(1) > $(EQUIVALENCE_DIR)/in/synth.v
	perl -0pe 's/,\s*scan_out\);/);/; s/output \[7:0\] scan_out;/wire [7:0] scan_out;/' $(2) > $(EQUIVALENCE_DIR)/in/net.v
	! grep -q "output \[7:0\] scan_out" $(EQUIVALENCE_DIR)/in/synth.v $(EQUIVALENCE_DIR)/in/net.v
	cp $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(EQUIVALENCE_DIR)/in/cells.lib
	cp $(SRAM_LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(EQUIVALENCE_DIR)/in/sram_512x32.lib
	cp $(SRAM_LIB_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib $(EQUIVALENCE_DIR)/in/sram_256x32.lib
	cp tools/$(EQUIVALENCE_TOOL)_layout.yaml $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef
