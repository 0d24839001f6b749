source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(FINAL_DIR)/fbc.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set corner [lindex $corners 0]

# PARASITICS
# The SPEF of this corner is extracted beforehand (flow/extract.tcl).
read_spef $::env(FINAL_DIR)/fbc_$corner.spef

# TIMING VIEW
# The view is written without the SDC's driving cells, which the model would
# otherwise count into every input arc; the chip's own drivers stand there.
set_input_transition 0.0 [all_inputs]
write_timing_model -corner $corner $::env(FINAL_DIR)/fbc_$corner.lib
report_worst_slack -max
report_worst_slack -min
