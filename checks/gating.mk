# CLOCK GATING
# Every bench run is simulated on the working RTL and on a reference copy of
# it in which each clock gate passes the clock whatever its enable. The ports
# and every register are compared at each rising edge of clk and apb_pclk,
# and each difference must be listed with its cause in
# checks/gating_expected.txt. A gate that is the only load enable of its
# registers stays in the reference (the register banks, the encoder's
# configuration gate and the SRAM read capture), because opening it changes
# the function.
GATING_KEPT := fbc_regs_bank.u_gate fbc_enc.u_config_gate fbc_sram_256x32.u_capture_gate fbc_sram_512x32.u_capture_gate
GATING_DIR := $(BUILD)/gating

.PHONY: gating-trace
gating-trace:
	tools/gating_trace.sh $(abspath $(GATING_DIR))/trace $(GATING_KEPT)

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
