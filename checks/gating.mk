# CLOCK GATING
# Every bench run is simulated on the working RTL and on release 1.0.1. The
# ports and every register that both revisions have are compared at each
# rising edge of clk and apb_pclk.
GATING_REFERENCE ?= c42c156
GATING_DIR := $(BUILD)/gating

.PHONY: gating-trace
gating-trace:
	tools/gating_trace.sh $(GATING_REFERENCE) $(abspath $(GATING_DIR))/trace
