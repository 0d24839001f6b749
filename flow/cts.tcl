source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(FLOW_DIR)/3_place.odb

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
set_dont_use $::env(DONT_USE_CELLS)

# Splitting of slow clock nets. The builder holds its slew aim at the
# register pins only, and a net above the leaves can carry a dozen leaf
# buffers over 400 um. Routing made such nets up to 1.33 times slower than
# their estimate at placement, so a net that drives tree cells is held to the
# clock-path limit over 1.4. Over that, any other driver becomes the root
# buffer, a root buffer gets a copy beside it on the same input that takes the
# far half of the loads, and the buffers below a clock gate are moved next to
# it. The tree keeps its levels.
proc pin_slew {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max
}

set ::split_nets 0
proc split_slow_clock_nets {block trunk_slew} {
  set split 0
  set resized 0
  set moved 0
  set single {}
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set slow_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      set tree_loads 0
      set worst 0.0
      foreach iterm [$net getITerms] {
        set worst [expr {max($worst, [pin_slew $iterm])}]
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          continue
        }
        set cell [get_lib_cells -of_objects [$iterm getInst]]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
          incr tree_loads
        }
      }
      if {$driver ne "" && [regexp {^clk(trunk|tap|delay)_} [[$driver getInst] getName]]} continue
      if {$driver ne "" && $tree_loads && $worst > $trunk_slew} {
        lappend slow_nets [list $net $driver]
      }
    }
    if {![llength $slow_nets]} break

    foreach item $slow_nets {
      lassign $item net driver
      set inst [$driver getInst]
      set cell [get_lib_cells -of_objects $inst]
      set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
      if {[get_property $cell is_clock_gate]} {
        foreach iterm $loads {
          if {![get_property [get_lib_cells -of_objects [$iterm getInst]] is_buffer]} continue
          [$iterm getInst] setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
          incr moved
        }
        continue
      }
      if {[get_property $cell is_inverter]} {
        set largest $::env(TRUNK_INVERTER)
      } elseif {[get_property $cell is_buffer]} {
        set largest $::env(CTS_ROOT_BUFFER)
      } else {
        continue
      }
      if {[get_name $cell] ne $largest} {
        replace_cell [$inst getName] $largest
        incr resized
        continue
      }
      if {[llength $loads] < 2} {
        lappend single [$net getName]
        continue
      }

      # The loads are cut at the middle of the longer side of their box.
      set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
      set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set order [lsort -integer -indices [lmap iterm $loads { lindex [$iterm getAvgXY] $axis }]]
      set far [lmap index [lrange $order [expr {[llength $loads] / 2}] end] { lindex $loads $index }]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
      }
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$::split_nets]
      set copy_net [odb::dbNet_create $block [$net getName]_split$::split_nets]
      $copy_net setSigType CLOCK
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $input_net }
        if {[$iterm isOutputSignal]} { $iterm connect $copy_net }
      }
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
      $copy setPlacementStatus PLACED
      incr split
      incr ::split_nets
    }
  }
  global_connect
  set single [lsort -unique $single]
  puts "clock tree: $split nets split, $resized drivers made the largest of their kind, $moved buffers moved to their gate"
  puts "clock tree: [llength $single] slow nets with one load left as they are: $single"
}

# CLOCK TREE
# Both clocks enter at the south centre. The tree is built at the slow corner
# to the clock slew aim, with skew bounded. Every macro clock pin hangs on its
# port gate beside the macro.
estimate_parasitics -placement
set cts_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) \
  -sink_buffer_max_cap_derate $::env(CTS_LOAD_SHARE)]

# Gated branches first. Every clock gate with more than one load gets a tree
# of its own below it; a gate beside the one macro pin it clocks needs none.
set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/trunk.tcl

# SPARES LIFTED
# The builder's trial repair and its room in the rows change with the spare
# cells present, and the tree then came out different, so the spares are
# taken out while the tree is built and put back, fixed, before it is
# legalized. Their names, places and ties are kept.
set spare_cells {}
set spare_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    dict set spare_nets [[$iterm getNet] getName] 1
  }
  lappend spare_cells [list $inst [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation] $pins]
}
foreach name [dict keys $spare_nets] { [$block findNet $name] setDoNotTouch 0 }
foreach item $spare_cells {
  set inst [lindex $item 0]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach name [dict keys $spare_nets] { odb::dbNet_destroy [$block findNet $name] }
puts "spares: [llength $spare_cells] cells lifted while the tree is built"
puts "gate copies: [copy_gates $block] added"
global_connect
set gate_masters [lmap cell [get_lib_cells -filter "is_clock_gate == 1" */*] { get_name $cell }]
set gates {}
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $gate_masters} continue
  lappend gates [$inst getName]
  set net [[$inst findITerm GCLK] getNet]
  if {[llength [$net getITerms]] > 2} {
    lappend gated_nets [$net getName]
  }
}
puts "clock gates: [llength $gates], [llength $gated_nets] with a tree below"
clock_tree_synthesis {*}$cts_options -clk_nets $gated_nets
set_propagated_clock [all_clocks]
set trunk_slew [expr {$::clock_slew_limit / 1.4}]
split_slow_clock_nets $block $trunk_slew

# TRUNK
# The builder's own root was a chain of up to nine clkbuf_16 stages, about
# 0.3 ns each, ahead of the unit gates. Each clock now gets an inverter trunk
# to ribs for its unit gates, column drivers and taps (flow/trunk.tcl), and
# the builder works below them, taking each gate as a sink that carries its
# branch's insertion delay.
set tap_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend tap_nets {*}[build_trunk $block [get_full_name $source]]
  }
}
global_connect
clock_tree_synthesis {*}$cts_options -clk_nets $tap_nets -no_timing
puts "clock trunk: [collapse_tap_roots $block $tap_nets] root buffers of the builder removed behind taps"
clock_tree_synthesis {*}$cts_options -clk_nets $::trunk_column_nets -no_timing
puts "clock trunk: [collapse_tap_roots $block $::trunk_column_nets] root buffers of the builder removed behind column drivers"
split_slow_clock_nets $block $trunk_slew
set_propagated_clock [all_clocks]

# The tree sizes its cells by load and also takes plain buffers, whose large
# inputs can slow the net above them past the clock-path limit once routed.
# Where a clock net comes within a tenth of the limit at placement, its
# plain buffer loads become the root buffer, which drives as much from about
# half the input capacitance.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set cell [get_lib_cells -of_objects [$iterm getInst]]
    if {[get_property $cell is_buffer] && [get_name $cell] ni $::env(CTS_BUFFERS)} {
      lappend loads [$iterm getInst]
    }
  }
  if {$::clock_slew_limit eq "" || $worst < 0.9 * $::clock_slew_limit} continue
  foreach inst $loads {
    replace_cell [$inst getName] $::env(CTS_ROOT_BUFFER)
    incr resized
  }
}
puts "clock tree: $resized buffers below slow nets made $::env(CTS_ROOT_BUFFER)"

# SPARES BACK
foreach name [dict keys $spare_nets] { odb::dbNet_create $block $name }
foreach item $spare_cells {
  lassign $item old name master orient location pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus FIRM
  foreach {pin net} $pins { [$inst findITerm $pin] connect [$block findNet $net] }
  $inst setDoNotTouch 1
}
foreach name [dict keys $spare_nets] { [$block findNet $name] setDoNotTouch 1 }
global_connect

# BALANCE
# The trunk's drivers are balanced here on legal places, and topped up on
# the route stage's global route, which reads long clock wires up to 0.5 ns
# faster than this estimate and also holds the earliest registers of each
# driver to the spread.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set delays [balance_taps $block $::trunk_column_drivers -placement 0]
check_hub_loads $block
global_connect
puts "clock trunk: $::trunk_cells trunk and tap cells, $delays delay cells"
set points [open $::env(FLOW_DIR)/4_cts_balance.txt w]
puts $points [join [lmap inst $::trunk_column_drivers { $inst getName }] \n]
close $points

# Repair would resize the tree's cells. It took most gates down to the
# smallest clock gate, which slows their edges and moves their branches.
set tree_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr tree_cells
    }
  }
}
puts "clock tree: $tree_cells cells kept from repair"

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
# The step-increment ECO adds about four gates ahead of the rate controls'
# step registers, so their paths are repaired with ECO_MARGIN in hand. The
# margin is taken off again before any report.
set eco_margin_pins [get_pins {u_enc.u_rc.step\[*/CLK u_dec.u_rc.step\[*/CLK}]
if {[llength $eco_margin_pins] != 6} { error "ECO margin: [llength $eco_margin_pins] step register clock pins, expected 6" }
set_clock_uncertainty -setup $::env(ECO_MARGIN) $eco_margin_pins
repair_timing -skip_pin_swap -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
unset_clock_uncertainty -setup $eco_margin_pins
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
source $::env(FLOW_SCRIPTS)/spare_check.tcl
check_spares "after the clock tree"
write_stage 4_cts
