# SPARE GROUPS
# The groups go in after detailed placement, on sites that are still free,
# so that no cell of the design moves. Group points lie beside the units
# where changes are expected, on a grid over the cell area, then beside the
# registers that are still short of spares, and each cell of a group takes
# the free site nearest its point. The cells are
# FIRM, so that later legalization works around them, and dont_touch, so
# that repair neither resizes nor removes them.
source $::env(FLOW_SCRIPTS)/spare_check.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set radius [expr {round($::env(SPARE_RADIUS) * $dbu)}]

# GROUP CELLS
set cells {}
dict for {stem masters} $::spare_mix {
  set index 0
  foreach name $masters {
    set master [$db findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    lappend cells [list $stem $index $master [$master getWidth]]
    incr index
  }
}

# A conb_1 beside another cell breaks the n-well rule npc.2. The tie is
# therefore placed as one block with the group's two narrowest cells, each a
# free site away from it, so that no later cell, which is at least two sites
# wide, can be legalized against it. The ECO legalizes without the tie's
# placement padding, and this keeps it clear of the spare ties.
set site_width [expr {round(0.46 * $dbu)}]
set tie [lsearch -inline -index 0 $cells conb]
set others [lsort -integer -index 3 [lsearch -all -inline -not -index 0 $cells conb]]
lassign [lrange $others 0 1] left right
set tie_members [list \
  [list {*}[lrange $left 0 2] 0] \
  [list {*}[lrange $tie 0 2] [expr {[lindex $left 3] + $site_width}]] \
  [list {*}[lrange $right 0 2] [expr {[lindex $left 3] + 2 * $site_width + [lindex $tie 3]}]]]
set tie_width [expr {[lindex $left 3] + [lindex $tie 3] + [lindex $right 3] + 2 * $site_width}]

# The widest go first, so that they find room nearest the point.
set group_cells [list [list block 0 $tie_members $tie_width]]
foreach cell [lrange $others 2 end] { lappend group_cells $cell }
set group_cells [lsort -integer -decreasing -index 3 $group_cells]

# ROWS AND USED SPANS
set rows [dict create]
set row_height 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set row_height [[$row getSite] getHeight]
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$row getSpacing] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

set used [dict create]
set first_row [lindex $row_ys 0]
proc mark_used {lx ly ux uy} {
  set low [expr {max(0, ($ly - $::first_row) / $::row_height)}]
  set high [expr {($uy - $::first_row + $::row_height - 1) / $::row_height}]
  for {set index $low} {$index < $high} {incr index} {
    set y [expr {$::first_row + $index * $::row_height}]
    if {[dict exists $::rows $y] && $y + $::row_height > $ly && $y < $uy} { dict lappend ::used $y [list $lx $ux] }
  }
}

# The design's own tie cells count a site wider on either side.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $site_width : 0}]
  mark_used [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]
}

# Macros with their halo and every blockage (the ECO rows and the channels
# beside the macros)
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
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
foreach box $obstacles { mark_used {*}$box }

# FITTING A GROUP
# Each cell, and the tie's block, takes the free site nearest the point
# whose centre lies within the radius. Returns the places, or nothing when a
# cell finds no room.
proc fit_group {x y} {
  set used $::used
  set places {}
  foreach cell $::group_cells {
    lassign $cell stem index master width
    set best ""
    foreach row_y $::row_ys {
      set centre_y [expr {$row_y + $::row_height / 2}]
      if {abs($centre_y - $y) > $::radius} continue
      set spans [lsort -integer -index 0 [lmap span [expr {[dict exists $used $row_y] ? [dict get $used $row_y] : {}}] {
        if {[lindex $span 1] < $x - $::radius - $width || [lindex $span 0] > $x + $::radius + $width} continue
        set span
      }]]
      foreach segment [dict get $::rows $row_y] {
        lassign $segment row_lx row_ux spacing orient
        set gaps {}
        set start $row_lx
        foreach span $spans {
          lassign $span lx ux
          if {$lx > $start} { lappend gaps [list $start [expr {min($lx, $row_ux)}]] }
          set start [expr {max($start, $ux)}]
        }
        lappend gaps [list $start $row_ux]
        foreach gap $gaps {
          lassign $gap lx ux
          set first [expr {$row_lx + int(ceil(double($lx - $row_lx) / $spacing)) * $spacing}]
          set last [expr {$row_lx + int(floor(double($ux - $width - $row_lx) / $spacing)) * $spacing}]
          if {$last < $first} continue
          set want [expr {$row_lx + round(double($x - $width / 2 - $row_lx) / $spacing) * $spacing}]
          set cell_x [expr {min(max($want, $first), $last)}]
          set distance [expr {hypot($cell_x + $width / 2 - $x, $centre_y - $y)}]
          if {$distance <= $::radius && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $cell_x $row_y $orient]
          }
        }
      }
    }
    if {$best eq ""} { return "" }
    lassign $best distance cell_x row_y orient
    if {$stem eq "block"} {
      foreach member $master {
        lassign $member member_stem member_index member_master offset
        lappend places [list $member_stem $member_index $member_master [expr {$cell_x + $offset}] $row_y $orient]
      }
    } else {
      lappend places [list $stem $index $master $cell_x $row_y $orient]
    }
    dict lappend used $row_y [list $cell_x [expr {$cell_x + $width}]]
  }
  set ::fitted_used $used
  return $places
}

set group_points {}
proc add_group {x y places} {
  set number [llength $::group_points]
  set prefix [format spare_g%03d $number]
  set low [odb::dbNet_create $::block ${prefix}_lo]
  set high [odb::dbNet_create $::block ${prefix}_hi]
  foreach place $places {
    lassign $place stem index master cell_x row_y orient
    set inst [odb::dbInst_create $::block $master ${prefix}_${stem}_$index]
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus FIRM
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
  odb::dbIntProperty_create $::block ${prefix}_x $x
  odb::dbIntProperty_create $::block ${prefix}_y $y
  set ::used $::fitted_used
  lappend ::group_points [list $x $y]
}

# The point nearest a centre, within a search radius and on a 5 um step,
# that lies off the obstacles, at least two radii from every other group's
# point, and around which a whole group fits. Returns the point, or nothing.
proc place_group_near {x y search} {
  set step [expr {round(5 * $::dbu)}]
  for {set ring 0} {$ring * $step <= $search} {incr ring} {
    set tries {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) == $ring && hypot($dx, $dy) * $step <= $search} { lappend tries [list [expr {hypot($dx, $dy)}] $dx $dy] }
      }
    }
    foreach try [lsort -real -index 0 $tries] {
      lassign $try distance dx dy
      set point_x [expr {$x + $dx * $step}]
      set point_y [expr {$y + $dy * $step}]
      if {$point_x < [$::core xMin] || $point_x > [$::core xMax] ||
          $point_y < [$::core yMin] || $point_y > [$::core yMax]} continue
      set clear 1
      foreach box $::obstacles {
        lassign $box lx ly ux uy
        if {$point_x > $lx && $point_x < $ux && $point_y > $ly && $point_y < $uy} { set clear 0; break }
      }
      foreach point $::group_points {
        lassign $point other_x other_y
        if {hypot($other_x - $point_x, $other_y - $point_y) < 2 * $::radius} { set clear 0; break }
      }
      if {!$clear} continue
      set places [fit_group $point_x $point_y]
      if {[llength $places]} {
        add_group $point_x $point_y $places
        return [list $point_x $point_y]
      }
    }
  }
  return ""
}

# ECO SITES
# Each site's groups go as near the centre of its registers as they fit,
# within half the reach, so that a change anywhere in the unit has them all
# in reach.
foreach site $::env(SPARE_SITES) {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || ![string match $site.* [$inst getName]]} continue
    lassign [centre_point $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} { error "spares: no registers in $site" }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set farthest 0
  for {set index 0} {$index < $::env(SPARE_SITE_GROUPS)} {incr index} {
    set point [place_group_near $centre_x $centre_y [expr {round($::env(SPARE_REACH) / 2.0 * $dbu)}]]
    if {$point eq ""} { error "spares: no room for group $index beside $site" }
    lassign $point point_x point_y
    set farthest [expr {max($farthest, hypot($point_x - $centre_x, $point_y - $centre_y))}]
  }
  puts [format "spares: %d groups beside %s (%d registers), at most %.1f um from their centre" \
    $::env(SPARE_SITE_GROUPS) $site $count [expr {$farthest / $dbu}]]
}
set site_groups [llength $group_points]

# GRID
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    place_group_near $x $y [expr {$pitch / 3}]
  }
}
set grid_groups [expr {[llength $group_points] - $site_groups}]

# SHORT REGISTERS
# A group point within the reach less the radius brings every cell of the
# group within the reach. A new group goes where it serves the most missing
# groups among the short registers near the worst served one.
set near [expr {round($::env(SPARE_REACH) * $dbu) - $radius}]
set need [expr {max($::env(SPARE_FLOPS), int(ceil($::env(SPARE_GATES) / double($::spare_gates_per_group))))}]
set registers {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![string match spare_* [$inst getName]]} { lappend registers [centre_point $inst] }
}
set served {}
foreach register $registers {
  lassign $register x y
  set count 0
  foreach point $group_points {
    lassign $point group_x group_y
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
  set point [place_group_near [lindex $best 1] [lindex $best 2] [expr {round(60 * $dbu)}]]
  if {$point eq ""} {
    set point [place_group_near $worst_x $worst_y $near]
  }
  if {$point eq ""} {
    error [format "spares: no room for a group near the register at %.1f %.1f um" [expr {$worst_x / double($dbu)}] [expr {$worst_y / double($dbu)}]]
  }
  lassign $point point_x point_y
  set index 0
  foreach register $registers {
    lassign $register x y
    if {($point_x - $x) ** 2 + ($point_y - $y) ** 2 <= $near ** 2} { lset served $index [expr {[lindex $served $index] + 1}] }
    incr index
  }
}

odb::dbIntProperty_create $block spare_groups [llength $group_points]
global_connect
puts "spares: $site_groups groups at the sites, $grid_groups on the $::env(SPARE_PITCH) um grid, [expr {[llength $group_points] - $site_groups - $grid_groups}] beside short registers"
