source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(FLOW_DIR)/3_place.odb
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK TREE
# Both clocks enter at the south centre. The tree is built at the slow corner
# to the clock slew aim, with skew bounded; every macro clock pin is a sink of
# the clk tree, like the flops that capture its data.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Port budgets now count from the tree's mean arrival, so the constraints are
# read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $::env(FLOW_DIR)/4_cts_skew.rpt
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_timing -skip_pin_swap -setup -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end > $::env(FLOW_DIR)/4_cts_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $::env(FLOW_DIR)/4_cts_hold.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::env(FLOW_DIR)/4_cts_paths.rpt
report_clock_skew >> $::env(FLOW_DIR)/4_cts_skew.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

source $::env(FLOW_SCRIPTS)/stage_checks.tcl
write_stage 4_cts
