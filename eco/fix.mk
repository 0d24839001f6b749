# CORE RESET FIX
# Both fix revisions are made from patched copies of the sources: fbc_fix
# from the base, fbc_eco_fix from the step ECO's sources. The fix's bench
# patch goes on after the RTL patch, and after the step's bench patch. The
# RTL sets the ID's metal fix bit on either revision, but the bench states
# each revision's whole ID, so a small patch of its own follows.
FIX_COMMON_PATCHES := eco/core_reset.patch eco/tb_fix.patch
FIX_PATCHES := $(FIX_COMMON_PATCHES) eco/tb_fix_id.patch

FIX_DIR := $(BUILD)/fix
FIX_SRC := $(FIX_DIR)/src
FIX_SYNTH_DIR := $(FIX_DIR)/synth
FIX_FILE_LIST := $(FIX_SRC)/rtl/files.f
FIX_NETLIST := $(FIX_SYNTH_DIR)/fbc.v

ECO_FIX_DIR := $(BUILD)/eco_fix
ECO_FIX_SRC := $(ECO_FIX_DIR)/src
ECO_FIX_SYNTH_DIR := $(ECO_FIX_DIR)/synth
ECO_FIX_FILE_LIST := $(ECO_FIX_SRC)/rtl/files.f
ECO_FIX_NETLIST := $(ECO_FIX_SYNTH_DIR)/fbc.v
ECO_FIX_PATCHES := $(ECO_PATCHES) $(FIX_COMMON_PATCHES) eco/tb_eco_fix_id.patch

.PHONY: fix-rtl fix-synth fix-fourstate eco-fix-rtl eco-fix-synth eco-fix-fourstate fix-designs fix-clean

# PATCHED SOURCES
# The fix goes on two different sources, so no hunk may be placed by fuzz.
fix-rtl: $(FIX_SRC)/patched
$(FIX_SRC)/patched: $(FIX_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) $(FILE_LIST)
	rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	cp -r rtl tb $(FIX_SRC)/
	for patch in $(FIX_PATCHES); do patch -p1 -s --fuzz=0 -d $(FIX_SRC) < $$patch || exit 1; done
	sed 's|^rtl/|$(FIX_SRC)/rtl/|' $(FILE_LIST) > $(FIX_FILE_LIST)
	touch $@

eco-fix-rtl: $(ECO_FIX_SRC)/patched
$(ECO_FIX_SRC)/patched: $(ECO_FIX_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) $(FILE_LIST)
	rm -rf $(ECO_FIX_SRC) && mkdir -p $(ECO_FIX_SRC)
	cp -r rtl tb $(ECO_FIX_SRC)/
	for patch in $(ECO_FIX_PATCHES); do patch -p1 -s --fuzz=0 -d $(ECO_FIX_SRC) < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO_FIX_SRC)/rtl/|' $(FILE_LIST) > $(ECO_FIX_FILE_LIST)
	touch $@

# SYNTHESIS
fix-synth: $(FIX_NETLIST)
$(FIX_NETLIST): $(FIX_SRC)/patched $(CONSTRAINTS) tools/synth.tcl $(SRAM_LIBS)
	mkdir -p $(FIX_SYNTH_DIR)
	$(call timed,synth,$(FIX_SYNTH_DIR)/synth.log) $(call run_synthesis,$(FIX_FILE_LIST),$(FIX_SYNTH_DIR)) > $(FIX_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(FIX_SYNTH_DIR)/synth.log; exit 1)
	grep -E "$(SYNTH_SUMMARY)" $(FIX_SYNTH_DIR)/synth.log | tee $(FIX_SYNTH_DIR)/cell_count.txt

eco-fix-synth: $(ECO_FIX_NETLIST)
$(ECO_FIX_NETLIST): $(ECO_FIX_SRC)/patched $(CONSTRAINTS) tools/synth.tcl $(SRAM_LIBS)
	mkdir -p $(ECO_FIX_SYNTH_DIR)
	$(call timed,synth,$(ECO_FIX_SYNTH_DIR)/synth.log) $(call run_synthesis,$(ECO_FIX_FILE_LIST),$(ECO_FIX_SYNTH_DIR)) > $(ECO_FIX_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(ECO_FIX_SYNTH_DIR)/synth.log; exit 1)
	grep -E "$(SYNTH_SUMMARY)" $(ECO_FIX_SYNTH_DIR)/synth.log | tee $(ECO_FIX_SYNTH_DIR)/cell_count.txt

# FOUR-STATE
fix-fourstate: $(FIX_SRC)/patched
	tools/fourstate.sh $(FIX_FILE_LIST)

eco-fix-fourstate: $(ECO_FIX_SRC)/patched
	tools/fourstate.sh $(ECO_FIX_FILE_LIST)

# DESIGN FILES
# The committed design files of the fix revisions are the base's and the
# ECO's with their sources moved to the patched copies. The fix's bench test
# runs inside reset_core, so the runs are the base's; FIX_BENCH_RUN can add it
# as a run of its own. This writes them again after a change to either.
FIX_BENCH_RUN :=
fix-designs:
	python3 eco/fix_design.py design.json $(FIX_SRC) "$(FIX_BENCH_RUN)" designs/fbc_fix.json
	python3 eco/fix_design.py designs/fbc_eco.json $(ECO_FIX_SRC) "$(FIX_BENCH_RUN)" designs/fbc_eco_fix.json

fix-clean:
	rm -rf $(FIX_DIR) $(ECO_FIX_DIR)

# CORE RESET WINDOW (review row P4)
# A core reset swept across the time after an APB reset in which the
# handshakes come up again, on a copy of the fix revision's sources with
# eco/tb_window.patch; each outcome is judged by the handshakes' state as the
# core reset starts. Not one of the twelve runs of the sign-off's bench.
.PHONY: fix-reset-window eco-fix-reset-window
define reset_window
	rm -rf $(2) && mkdir -p $(2)/src
	cp -r $(1)/rtl $(1)/tb $(2)/src/
	patch -p1 -s --fuzz=0 -d $(2)/src < eco/tb_window.patch
	tools/reset_window.sh $(2)/src $(3) $(1) $(2)/run
endef
fix-reset-window: $(FIX_SRC)/patched eco/tb_window.patch
	$(call reset_window,$(FIX_SRC),$(FIX_DIR)/window,designs/fbc_fix.json)
eco-fix-reset-window: $(ECO_FIX_SRC)/patched eco/tb_window.patch
	$(call reset_window,$(ECO_FIX_SRC),$(ECO_FIX_DIR)/window,designs/fbc_eco_fix.json)
