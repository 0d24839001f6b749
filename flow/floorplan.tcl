source $::env(FLOW_SCRIPTS)/load.tcl

read_verilog $::env(NETLIST)
link_design fbc
read_constraints

# CORE SIZE
# Starting utilization counts every flop at the area of its scan twin, since
# the swap follows the floorplan, and the macros.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
  if {[regexp {__e?df} [$master getName]] && $twin ne "NULL"} {
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set site_width 0.46
set row_height 2.72
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
  set core_width [expr {$core_height * $::env(CORE_ASPECT)}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set margin_x [expr {round($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
puts [format "floorplan: scan cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area $die -core_area $core -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# MACROS AND PINS
source $::env(FLOW_SCRIPTS)/macros.tcl
source $::env(FLOW_SCRIPTS)/pins.tcl

# ROWS, TAPS AND KEEP-OUTS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
source $::env(FLOW_SCRIPTS)/blockages.tcl

# POWER GRID
source $::env(FLOW_SCRIPTS)/pdn.tcl

# SCAN FLOPS
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

source $::env(FLOW_SCRIPTS)/stage_checks.tcl
write_stage 2_floorplan
