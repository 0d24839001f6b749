# SPARE GROUPS
# Groups of spare cells go on a grid over the cell area, then beside the
# registers that are still short of spares. Each group sits in two rows with
# every input on its own tie cell and every output open. The cells are
# dont_touch, so that repair neither resizes nor removes them.
source $::env(FLOW_SCRIPTS)/spare_check.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(2.72 * $dbu)}]
set site_width [expr {round(0.46 * $dbu)}]

# GROUP LAYOUT
set group_cells {}
set total_width 0
dict for {stem masters} $::spare_mix {
  set index 0
  foreach name $masters {
    set master [$db findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    lappend group_cells [list $stem $index $master]
    incr total_width [$master getWidth]
    incr index
  }
}
# The tie cell keeps a site free on either side, as the legalizer's padding does.
set row_x {0 0}
set offsets {}
foreach cell $group_cells {
  lassign $cell stem index master
  set row [expr {[lindex $row_x 0] < $total_width / 2 ? 0 : 1}]
  set x [lindex $row_x $row]
  if {$stem eq "conb"} { incr x $site_width }
  lappend offsets [list $stem $index $master $x [expr {$row * $row_height}]]
  incr x [$master getWidth]
  if {$stem eq "conb"} { incr x $site_width }
  lset row_x $row $x
}
set group_width [tcl::mathfunc::max {*}$row_x]
set group_height [expr {2 * $row_height}]

# OBSTACLES
# Macros with their halo, every blockage (the ECO rows and the channels
# beside the macros) and the groups placed so far, kept apart by a gap.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set group_gap [expr {round(10 * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spot_is_free {lx ly obstacles} {
  set ux [expr {$lx + $::group_width}]
  set uy [expr {$ly + $::group_height}]
  if {$lx < [$::core xMin] + $::group_gap || $ux > [$::core xMax] - $::group_gap ||
      $ly < [$::core yMin] || $uy > [$::core yMax]} { return 0 }
  foreach box $obstacles {
    lassign $box box_lx box_ly box_ux box_uy
    if {$lx < $box_ux && $box_lx < $ux && $ly < $box_uy && $box_ly < $uy} { return 0 }
  }
  return 1
}

# The free group place nearest to a centre point within a search radius, on
# the row and site grid, as its lower left corner.
proc free_spot {x y radius} {
  set step [expr {round(5 * $::dbu)}]
  set reach_x [expr {$radius + $::group_width}]
  set reach_y [expr {$radius + $::group_height}]
  set obstacles {}
  foreach box $::obstacles {
    lassign $box lx ly ux uy
    if {$lx < $x + $reach_x && $ux > $x - $reach_x && $ly < $y + $reach_y && $uy > $y - $reach_y} { lappend obstacles $box }
  }
  for {set ring 0} {$ring * $step <= $radius} {incr ring} {
    set tries {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        lappend tries [list [expr {hypot($dx, $dy)}] $dx $dy]
      }
    }
    foreach try [lsort -real -index 0 $tries] {
      lassign $try distance dx dy
      set lx [expr {$x + $dx * $step - $::group_width / 2 - [$::core xMin]}]
      set ly [expr {$y + $dy * $step - $::group_height / 2 - [$::core yMin]}]
      set lx [expr {[$::core xMin] + round(double($lx) / $::site_width) * $::site_width}]
      set ly [expr {[$::core yMin] + round(double($ly) / $::row_height) * $::row_height}]
      if {[spot_is_free $lx $ly $obstacles]} { return [list $lx $ly] }
    }
  }
  return ""
}

set group_centres {}
proc add_group {lx ly} {
  set prefix [format spare_g%03d [llength $::group_centres]]
  set low [odb::dbNet_create $::block ${prefix}_lo]
  set high [odb::dbNet_create $::block ${prefix}_hi]
  foreach offset $::offsets {
    lassign $offset stem index master dx dy
    set inst [odb::dbInst_create $::block $master ${prefix}_${stem}_$index]
    $inst setLocation [expr {$lx + $dx}] [expr {$ly + $dy}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {$stem eq "conb"} {
        $iterm connect [expr {$pin eq "HI" ? $high : $low}]
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {$pin eq "RESET_B" ? $high : $low}]
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  lappend ::obstacles [list [expr {$lx - $::group_gap}] [expr {$ly - $::group_gap}] \
    [expr {$lx + $::group_width + $::group_gap}] [expr {$ly + $::group_height + $::group_gap}]]
  lappend ::group_centres [list [expr {$lx + $::group_width / 2}] [expr {$ly + $::group_height / 2}]]
}

# GRID
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set spot [free_spot $x $y [expr {$pitch / 3}]]
    if {$spot ne ""} { add_group {*}$spot }
  }
}
set grid_groups [llength $group_centres]

# SHORT REGISTERS
# Groups are counted by their centres within the reach less the margin. A
# new group goes where it serves the most missing groups among the short
# registers near the worst served one.
set near [expr {round(($::env(SPARE_REACH) - $::env(SPARE_MARGIN)) * $dbu)}]
set need [expr {max($::env(SPARE_FLOPS), int(ceil($::env(SPARE_GATES) / double($::spare_gates_per_group))))}]
# Global placement leaves some registers over a macro. They are counted at
# the macro's nearest edge, where legalization will put them.
set registers {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![string match spare_* [$inst getName]]} {
    lappend registers [outside_macros {*}[centre_point $inst] $macro_boxes]
  }
}
set served {}
foreach register $registers {
  lassign $register x y
  set count 0
  foreach centre $group_centres {
    lassign $centre group_x group_y
    if {($group_x - $x) ** 2 + ($group_y - $y) ** 2 <= $near ** 2} { incr count }
  }
  lappend served $count
}

for {set round 0} {1} {incr round} {
  set short {}
  foreach register $registers count $served {
    if {$count < $need} { lappend short [list $count {*}$register] }
  }
  if {![llength $short]} break
  if {$round >= 2000} { error "spares: [llength $short] registers still short after $round added groups" }
  lassign [lindex [lsort -integer -index 0 $short] 0] count worst_x worst_y
  set candidates {}
  foreach item $short {
    lassign $item count x y
    if {($x - $worst_x) ** 2 + ($y - $worst_y) ** 2 <= $near ** 2} { lappend candidates [list $x $y] }
  }
  set best ""
  foreach candidate [lrange [lsort -unique $candidates] 0 39] {
    lassign $candidate x y
    set missing 0
    foreach item $short {
      lassign $item count register_x register_y
      if {($register_x - $x) ** 2 + ($register_y - $y) ** 2 <= $near ** 2} { incr missing [expr {$need - $count}] }
    }
    if {$best eq "" || $missing > [lindex $best 0]} { set best [list $missing $x $y] }
  }
  set spot [free_spot [lindex $best 1] [lindex $best 2] [expr {round(60 * $dbu)}]]
  if {$spot ne ""} {
    lassign $spot lx ly
    set centre_x [expr {$lx + $group_width / 2}]
    set centre_y [expr {$ly + $group_height / 2}]
  }
  if {$spot eq "" || ($centre_x - $worst_x) ** 2 + ($centre_y - $worst_y) ** 2 > $near ** 2} {
    set spot [free_spot $worst_x $worst_y $near]
    if {$spot ne ""} {
      lassign $spot lx ly
      set centre_x [expr {$lx + $group_width / 2}]
      set centre_y [expr {$ly + $group_height / 2}]
      if {($centre_x - $worst_x) ** 2 + ($centre_y - $worst_y) ** 2 > $near ** 2} { set spot "" }
    }
  }
  if {$spot eq ""} {
    error [format "spares: no room for a group near the register at %.1f %.1f um" [expr {$worst_x / double($dbu)}] [expr {$worst_y / double($dbu)}]]
  }
  add_group {*}$spot
  lassign [lindex $group_centres end] centre_x centre_y
  set index 0
  foreach register $registers {
    lassign $register x y
    if {($centre_x - $x) ** 2 + ($centre_y - $y) ** 2 <= $near ** 2} { lset served $index [expr {[lindex $served $index] + 1}] }
    incr index
  }
}

odb::dbIntProperty_create $block spare_groups [llength $group_centres]
global_connect
puts "spares: $grid_groups groups on the $::env(SPARE_PITCH) um grid, [expr {[llength $group_centres] - $grid_groups}] beside short registers"
check_spares "before legalization"
