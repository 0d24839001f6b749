source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(FLOW_DIR)/2_floorplan.odb
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
buffer_ports

# The reset pins also gate the handshake outputs, and timing repair took the
# apb_presetn port buffer out to shorten those paths, which leaves the pin
# driving logic directly. The reset pins' buffers are kept as placed here.
foreach port {rst_n apb_presetn} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}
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

# HANDSHAKE RESET FLOPS
# The flops that clear each side of the register file's handshakes go beside
# that side's request and acknowledge flops, so that the synchronizers'
# stages stay short and the handshake resets reach their flops directly.
proc centre_of {block patterns} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
        break
      }
    }
  }
  if {!$count} { error "handshake flops: nothing matches $patterns" }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

set handshake_sides {
  {u_core_hs_reset_sync.*}
  {u_regs.config_ack$* u_regs.u_config_req_sync.* u_regs.status_req$* u_regs.u_status_ack_sync.*}
  {u_core_live_sync.* hs_open$* apb_hs_up$*}
  {u_regs.config_req$* u_regs.u_config_ack_sync.* u_regs.status_ack$* u_regs.u_status_req_sync.* u_regs.core_up$*}
}
set ::handshake_sides $handshake_sides
foreach {new_flops side_flops} $handshake_sides {
  lassign [centre_of $block $side_flops] x y
  set moved 0
  foreach inst [$block getInsts] {
    foreach pattern $new_flops {
      if {[string match $pattern [$inst getName]]} {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr moved
        break
      }
    }
  }
  if {!$moved} { error "handshake flops: nothing matches $new_flops" }
  puts "handshake reset flops: $moved placed beside [lindex $side_flops 0]"
}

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

# Each new flop must stay within 30 um of its side's handshake flops.
foreach {new_flops side_flops} $::handshake_sides {
  lassign [centre_of $block $side_flops] x y
  foreach inst [$block getInsts] {
    foreach pattern $new_flops {
      if {![string match $pattern [$inst getName]]} continue
      set box [$inst getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
      puts [format "handshake reset flop %s: %.1f um from its side's flops" [$inst getName] $distance]
      if {$distance > 30.0} { error "handshake flop [$inst getName] lies $distance um from its side's flops" }
      break
    }
  }
}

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

# SPARE CELLS
source $::env(FLOW_SCRIPTS)/spares.tcl
check_placement
check_spares "after placement"

source $::env(FLOW_SCRIPTS)/stage_checks.tcl
write_stage 3_place
