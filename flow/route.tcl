source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(FLOW_DIR)/4_cts.odb
set ::clock_tree_built 1

# The clock-path slew limit is taken from the constraints as they are read.
set ::clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set ::clock_slew_limit [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
  }
  sdc_set_max_transition {*}$args
}
read_constraints
if {$::clock_slew_limit eq ""} { error "route: the constraints set no clock-path slew limit" }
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

# CLOCK-PATH SLEW
# Routed wires load some tree nets more than the placement estimate did, and
# a few pins came out up to 9 ps over the limit after extraction. Where a
# clock net comes within a tenth of the limit here, its driver is raised one
# clock-buffer size; the legalization below makes room for it.
set block [ord::get_db_block]
set clock_sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
                 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set raised 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set worst 0.0
  set driver ""
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || $worst < 0.9 * $::clock_slew_limit} continue
  set size [lsearch -exact $clock_sizes [[$driver getMaster] getName]]
  if {$size < 0 || $size == [llength $clock_sizes] - 1} {
    puts [format "clock tree: %s at %.3f ns, its driver %s cannot be raised" [$net getName] $worst [[$driver getMaster] getName]]
    continue
  }
  $driver setDoNotTouch 0
  replace_cell [$driver getName] [lindex $clock_sizes [expr {$size + 1}]]
  $driver setDoNotTouch 1
  incr raised
}
puts "clock tree: $raised drivers of slow clock nets raised one size at global route"
estimate_parasitics -global_routing

# BALANCE ON ROUTED WIRES
source $::env(FLOW_SCRIPTS)/trunk.tcl
set points {}
set names [open $::env(FLOW_DIR)/4_cts_balance.txt]
foreach name [split [string trim [read $names]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "route: no trunk driver $name" }
  lappend points $inst
}
close $names
set delays [balance_taps $block $points -global_routing $::env(TRUNK_SPREAD)]
check_hub_loads $block
global_connect
foreach inst [$block getInsts] {
  if {[string match clkdelay_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
puts "clock trunk: $delays delay cells added at global route"

# REPAIR
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design
set eco_margin_pins [get_pins {u_enc.u_rc.step\[*/CLK u_dec.u_rc.step\[*/CLK}]
if {[llength $eco_margin_pins] != 6} { error "ECO margin: [llength $eco_margin_pins] step register clock pins, expected 6" }
set_clock_uncertainty -setup $::env(ECO_MARGIN) $eco_margin_pins
repair_timing -skip_pin_swap -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
if {$::env(POWER_RECOVERY) > 0} {
  repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $::env(SETUP_MARGIN)
  repair_timing -skip_pin_swap -hold -hold_margin $::env(HOLD_MARGIN)
}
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

# BALANCE ON EXTRACTED WIRES
# The global route still left the earliest registers up to 0.1 ns apart
# from extraction. The last balance reads the routed wires, extracted with
# the slow corner's rules as the hand-off is, and its delay cells are placed
# and routed with everything else held.
source $::env(FLOW_SCRIPTS)/cut_resistance.tcl
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
global_route -start_incremental
set ::trunk_touched {}
set delays [balance_taps $block $points none $::env(TRUNK_SPREAD)]
check_hub_loads $block
puts "clock trunk: $delays delay cells added on the routed wires"
if {$delays} {
  global_connect
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clkdelay_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  foreach net $::trunk_touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_DIR)/5_2_route_drc.rpt
} else {
  global_route -end_incremental
}
foreach inst [$block getInsts] {
  if {[string match clkdelay_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
check_antennas -report_file $::env(FLOW_DIR)/5_2_antennas.rpt
source $::env(FLOW_SCRIPTS)/spare_check.tcl
check_spares "after routing"
write_stage 5_route
