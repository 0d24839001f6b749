# POWER IN EACH OPERATING MODE
# The sign-off command's power check runs once for each mode, on the final
# layout, over a window that the bench marks with FIGURE lines. A plain
# sign-off still measures the whole workload run.
POWER_MODES := active selfrefresh idle
power_run_active := test=workload,seed=1
power_run_selfrefresh := test=self_refresh,seed=6
power_run_idle := test=self_refresh,seed=6

# Targets in mW, the totals with the fixed SRAM load included, both revisions
# of the 82 MHz grade
power_max_active := 80.0
power_max_selfrefresh := 56.0
power_max_idle := 33.0
clock_power_max_active := 14.0
clock_power_max_selfrefresh := 8.0
clock_power_max_idle := 3.0

# Release 1.5 adds at most 1.0 mW to release 1.4's base figures in each mode
power_reference_active := 78.87
power_reference_selfrefresh := 56.35
power_reference_idle := 34.28
clock_power_reference_active := 14.32
clock_power_reference_selfrefresh := 9.61
clock_power_reference_idle := 5.05
power_rise_max := 1.0
power_bounds = --limit $(power_max_$(1)) --clock-limit $(clock_power_max_$(1)) \
  --reference $(power_reference_$(1)) --clock-reference $(clock_power_reference_$(1)) --rise $(power_rise_max)

# The 100 MHz grade bounds only the total with the link active. Self-refresh
# and idle are measured and stated.
ifeq ($(GRADE),100)
power_max_grade_active := 100.0
power_bounds = $(if $(power_max_grade_$(1)),--limit $(power_max_grade_$(1)))
endif

POWER_TARGETS := $(addprefix power-,$(POWER_MODES))
ECO_POWER_TARGETS := $(addprefix eco-power-,$(POWER_MODES))

.PHONY: power-modes eco-power-modes $(POWER_TARGETS) $(ECO_POWER_TARGETS)
power-modes: $(POWER_TARGETS)
eco-power-modes: $(ECO_POWER_TARGETS)

$(POWER_TARGETS): power-%:
	@test -f $(BUILD)/final/fbc.def || { echo "$@: $(BUILD)/final/fbc.def is missing, build the final layout first"; exit 1; }
	signoff run signoff/$(LEVEL).toml --only power -j $(SIGNOFF_CORES) \
	  -D power_run=$(power_run_$*) -D power_window=$* --out $(BUILD)/power/$*
	python3 checks/power_target.py $(BUILD)/power/$* $* $(KEY_PREFIX)power-$* $(call power_bounds,$*)

# The ECO revision's bench is the patched copy, so it is made first.
$(ECO_POWER_TARGETS): eco-power-%: eco-rtl
	@test -f $(BUILD)/eco/final/fbc.def || { echo "$@: $(BUILD)/eco/final/fbc.def is missing, build the ECO layout first"; exit 1; }
	signoff run signoff/fbc_eco.toml --only power -j $(SIGNOFF_CORES) \
	  -D power_run=$(power_run_$*) -D power_window=$* --out $(BUILD)/eco/power/$*
	python3 checks/power_target.py $(BUILD)/eco/power/$* $* eco-power-$* $(call power_bounds,$*)
