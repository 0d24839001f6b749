source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(FLOW_DIR)/2_floorplan.odb
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
buffer_ports
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# CLOCK GATES
# The placer leaves each clock gate near its enable logic, which can lie
# hundreds of microns from the registers it clocks. Each gate is moved to the
# centre of its loads, or beside the clock pin of a macro that it alone
# clocks, so that the gated net gets a short tree of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_masters [lmap cell [get_lib_cells -filter "is_clock_gate == 1" */*] { get_name $cell }]
set halo [expr {round(($::env(MACRO_HALO) + 1) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# A point inside a macro or its halo goes to the nearest edge outside it.
proc outside_macros {x y boxes} {
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
    set moves [list [list [expr {$x - $lx}] $lx $y] [list [expr {$ux - $x}] $ux $y] \
      [list [expr {$y - $ly}] $x $ly] [list [expr {$uy - $y}] $x $uy]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  list $x $y
}

set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $gate_masters} continue
  set loads [lsearch -all -inline -not -exact [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
  if {![llength $loads]} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set master [$inst getMaster]
  set x [expr {$sum_x / [llength $loads] - [$master getWidth] / 2}]
  set y [expr {$sum_y / [llength $loads] - [$master getHeight] / 2}]
  lassign [outside_macros $x $y $macro_boxes] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved_gates
}
puts "clock gates: $moved_gates placed at their loads"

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
