source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(FLOW_DIR)/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL ROUTE
# Lower layers keep more room for pin access; the placer never sees these
# adjustments, which would inflate its cells.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_DIR)/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design
set eco_margin_pins [get_pins {u_enc.u_rc.step\[*/CLK u_dec.u_rc.step\[*/CLK}]
if {[llength $eco_margin_pins] != 6} { error "ECO margin: [llength $eco_margin_pins] step register clock pins, expected 6" }
set_clock_uncertainty -setup $::env(ECO_MARGIN) $eco_margin_pins
repair_timing -skip_pin_swap -setup -hold -hold_margin $::env(HOLD_MARGIN)
unset_clock_uncertainty -setup $eco_margin_pins
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -verbose -congestion_report_file $::env(FLOW_DIR)/5_1_congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement
write_db $::env(FLOW_DIR)/5_1_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_DIR)/5_2_route_drc.rpt
check_antennas -report_file $::env(FLOW_DIR)/5_2_antennas.rpt
write_stage 5_route
