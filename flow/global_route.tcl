source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(FLOW_DIR)/3_place.odb
read_constraints

# GLOBAL ROUTE
# Lower layers keep more room for pin access; the placer never sees these
# adjustments, which would inflate its cells.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_DIR)/5_1_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
write_db $::env(FLOW_DIR)/5_1_grt_estimate.odb
