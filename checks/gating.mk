# CLOCK GATING
# Every bench run is simulated on the working RTL and on release 1.1. The
# ports and every register that both revisions have are compared at each
# rising edge of clk and apb_pclk, and each difference must be listed with
# its cause in checks/gating_expected.txt.
GATING_REFERENCE ?= e85d49a
GATING_DIR := $(BUILD)/gating

.PHONY: gating-trace
gating-trace:
	tools/gating_trace.sh $(GATING_REFERENCE) $(abspath $(GATING_DIR))/trace

# ENABLE RULE
# The bench is built again with a checker bound to every clock gate, which
# fails an enable that moves between edges of the gate's clock while the
# gate's registers are out of reset. Every bench run and two directed benches
# (an APB reset inside the configuration take, an enable driven from a port)
# run with it. The sign-off's design check refuses binds in the bench, so
# the checker stays out of design.json.
.PHONY: gate-rule
gate-rule:
	BUILD=$(abspath $(BUILD))/gate_rule tools/gate_rule.sh
