# SPARE GROUPS
# Cells of a group by name stem, each stem's masters in index order
set ::spare_mix {
  sdfrtp {sdfrtp_1}
  nand2 {nand2_1 nand2_1}
  nor2 {nor2_1 nor2_1}
  nand3 {nand3_1}
  nor3 {nor3_1}
  and2 {and2_1}
  or2 {or2_1 or2_1}
  xor2 {xor2_1}
  inv {inv_2 inv_2}
  mux2 {mux2_1}
  a21o {a21o_1}
  a21oi {a21oi_1 a21oi_1}
  o21ai {o21ai_0 o21ai_0}
  buf {buf_2 buf_2 buf_2 buf_2 buf_8}
  diode {diode_2}
  conb {conb_1}
}
set ::spare_gates_per_group 0
dict for {stem masters} $::spare_mix {
  if {$stem ni {sdfrtp diode conb}} { incr ::spare_gates_per_group [llength $masters] }
}

proc is_flop {inst} {
  regexp {__(e|s|se)?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]
}

proc centre_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every group holds exactly the mix within its radius, fixed, with its inputs
# on its own tie and its outputs open, and every register has the spares it
# needs within reach.
proc check_spares {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set faults {}
  set groups [dict create]
  set spare_area 0
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_g([0-9]{3})_([a-z0-9]+)_([0-9]+)$} $name -> group stem index]} {
      lappend faults "$name is no spare group cell"
      continue
    }
    dict set groups $group $stem $index $inst
    incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
  }

  set property [odb::dbIntProperty_find $block spare_groups]
  if {$property eq "NULL"} {
    lappend faults "the block does not record its spare group count"
  } elseif {[dict size $groups] != [$property getValue]} {
    lappend faults "[dict size $groups] spare groups, [$property getValue] placed"
  }
  if {![dict size $groups]} { lappend faults "no spare groups" }

  set flops {}
  set gates {}
  set diodes {}
  set ties {}
  set spread 0
  set cells 0
  set radius [expr {$::env(SPARE_RADIUS) * $dbu}]
  dict for {group members} $groups {
    set prefix spare_g$group
    set low [$block findNet ${prefix}_lo]
    set high [$block findNet ${prefix}_hi]
    if {$low eq "NULL" || $high eq "NULL"} {
      lappend faults "$prefix has no tie nets"
      continue
    }
    foreach net [list $low $high] {
      if {![$net isDoNotTouch]} { lappend faults "[$net getName] is not dont_touch" }
      if {[llength [$net getBTerms]]} { lappend faults "[$net getName] reaches a port" }
    }
    set inputs 0
    set point_x [odb::dbIntProperty_find $block ${prefix}_x]
    set point_y [odb::dbIntProperty_find $block ${prefix}_y]
    if {$point_x eq "NULL" || $point_y eq "NULL"} {
      lappend faults "$prefix has no recorded point"
      continue
    }
    set point_x [$point_x getValue]
    set point_y [$point_y getValue]
    foreach stem [dict keys $members] {
      if {![dict exists $::spare_mix $stem]} { lappend faults "$prefix holds a cell $stem" }
    }
    dict for {stem masters} $::spare_mix {
      if {![dict exists $members $stem] || [dict size [dict get $members $stem]] != [llength $masters]} {
        lappend faults "$prefix does not hold [llength $masters] $stem"
        continue
      }
      for {set index 0} {$index < [llength $masters]} {incr index} {
        if {![dict exists $members $stem $index]} {
          lappend faults "$prefix has no ${stem}_$index"
          continue
        }
        set inst [dict get $members $stem $index]
        set name [$inst getName]
        incr cells
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__[lindex $masters $index]"} {
          lappend faults "$name is [[$inst getMaster] getName]"
        }
        if {![$inst isDoNotTouch]} { lappend faults "$name is not dont_touch" }
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name is [$inst getPlacementStatus], not FIRM" }
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
          set pin [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          if {$stem eq "conb"} {
            set want [expr {$pin eq "HI" ? $high : $low}]
          } elseif {[$iterm isOutputSignal]} {
            set want NULL
          } else {
            set want [expr {$pin eq "RESET_B" ? $high : $low}]
            if {$want eq $low} { incr inputs }
          }
          if {$net ne $want} { lappend faults "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]" }
        }
        set point [centre_point $inst]
        set distance [expr {hypot([lindex $point 0] - $point_x, [lindex $point 1] - $point_y)}]
        set spread [expr {max($spread, $distance)}]
        if {$distance > $radius} { lappend faults "$name lies [format %.1f [expr {$distance / $dbu}]] um from its group's point" }
        if {$stem eq "conb"} { lappend ties $inst }
        if {$stem eq "sdfrtp"} {
          lappend flops $point
        } elseif {$stem eq "diode"} {
          lappend diodes $point
        } elseif {$stem ne "conb"} {
          lappend gates $point
        }
      }
    }
    if {[llength [$low getITerms]] != $inputs + 1 || [llength [$high getITerms]] != 2} {
      lappend faults "$prefix tie nets carry other pins"
    }
  }

  # A cell abutting a tie breaks the n-well rule npc.2. Fill is let pass.
  # Cells of a single row are checked, as the ties stay off the macros.
  set site_width [expr {round(0.46 * $dbu)}]
  set tie_rows [dict create]
  foreach tie $ties {
    set box [$tie getBBox]
    dict lappend tie_rows [$box yMin] [list $tie [expr {[$box xMin] - $site_width}] [expr {[$box xMax] + $site_width}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    if {![dict exists $tie_rows [$box yMin]]} continue
    foreach item [dict get $tie_rows [$box yMin]] {
      lassign $item tie lx ux
      if {$inst ne $tie && [$box xMin] < $ux && [$box xMax] > $lx} { lappend faults "[$inst getName] abuts [$tie getName]" }
    }
  }

  # Reach, counted in bins of the reach's size
  set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
  set bins [dict create]
  foreach kind {flop gate diode} points [list $flops $gates $diodes] {
    foreach point $points {
      lassign $point x y
      dict lappend bins "[expr {$x / $reach}],[expr {$y / $reach}]" [list $kind $x $y]
    }
  }
  set registers 0
  set worst ""
  set fewest_flops ""
  set fewest_gates ""
  set fewest_diodes ""
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [string match spare_* [$inst getName]]} continue
    incr registers
    lassign [centre_point $inst] x y
    set counts [dict create flop 0 gate 0 diode 0]
    set bin_x [expr {$x / $reach}]
    set bin_y [expr {$y / $reach}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
        if {![dict exists $bins $key]} continue
        foreach spare [dict get $bins $key] {
          lassign $spare kind spare_x spare_y
          if {($spare_x - $x) ** 2 + ($spare_y - $y) ** 2 <= $reach ** 2} { dict incr counts $kind }
        }
      }
    }
    set flop_count [dict get $counts flop]
    set gate_count [dict get $counts gate]
    set diode_count [dict get $counts diode]
    set score [expr {min($flop_count / double($::env(SPARE_FLOPS)), $gate_count / double($::env(SPARE_GATES)))}]
    if {$worst eq "" || $score < [lindex $worst 0]} { set worst [list $score [$inst getName] $flop_count $gate_count] }
    if {$fewest_flops eq "" || $flop_count < $fewest_flops} { set fewest_flops $flop_count }
    if {$fewest_gates eq "" || $gate_count < $fewest_gates} { set fewest_gates $gate_count }
    if {$fewest_diodes eq "" || $diode_count < $fewest_diodes} { set fewest_diodes $diode_count }
    if {$flop_count < $::env(SPARE_FLOPS) || $gate_count < $::env(SPARE_GATES)} {
      lappend faults "register [$inst getName] has $flop_count spare flops and $gate_count spare gates within $::env(SPARE_REACH) um"
    }
  }
  if {!$registers} { lappend faults "no registers found" }

  set area [expr {$spare_area / double($dbu * $dbu)}]
  puts [format "spares: %s, %d groups, %d cells, %.1f um2 (%.2f%% of %.0f um2 of cells), a cell at most %.1f um from its group's point" \
    $stage [dict size $groups] $cells $area [expr {100.0 * $spare_area / max(1, $cell_area)}] \
    [expr {$cell_area / double($dbu * $dbu)}] [expr {$spread / double($dbu)}]]
  if {$worst ne ""} {
    lassign $worst score name flop_count gate_count
    puts [format "spares: %s, %d registers, fewest within %s um %s flops, %s gates and %s diodes, worst served %s with %d flops and %d gates" \
      $stage $registers $::env(SPARE_REACH) $fewest_flops $fewest_gates $fewest_diodes $name $flop_count $gate_count]
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "FAULT spares: $fault" }
    error "spares: $stage, [llength $faults] faults"
  }
}
