source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(FLOW_DIR)/2_floorplan.odb
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
buffer_ports
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS AND ECO ROWS
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/eco_rows.tcl

# REPAIR
# Timing repair keeps the logic and its pin order, so that the netlist stays
# close to synthesis for the equivalence check and the later ECO.
estimate_parasitics -placement
repair_design
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -format end > $::env(FLOW_DIR)/3_place_before_repair.rpt
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -skip_pin_swap -setup
}

# LEGALIZATION
# conb_1 beside some cells breaks the n-well rule npc.2, so it gets a site of
# room on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $::env(FLOW_DIR)/3_place_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::env(FLOW_DIR)/3_place_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(FLOW_DIR)/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_DIR)/3_place_electrical.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area

source $::env(FLOW_SCRIPTS)/stage_checks.tcl
write_stage 3_place
