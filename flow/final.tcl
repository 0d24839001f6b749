source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(FLOW_DIR)/5_route.odb

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
source $::env(FLOW_SCRIPTS)/spare_check.tcl
check_spares "final"

# HAND-OFF
file mkdir $::env(FINAL_DIR)
write_db $::env(FINAL_DIR)/fbc.odb
write_def $::env(FINAL_DIR)/fbc.def
write_verilog $::env(FINAL_DIR)/fbc.v
write_verilog -include_pwr_gnd $::env(FINAL_DIR)/fbc_power.v
write_abstract_lef -bloat_occupied_layers $::env(FINAL_DIR)/fbc.lef
