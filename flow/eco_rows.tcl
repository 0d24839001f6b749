# ECO ROWS
# Rows above and below each rate-control instance are kept free by hard
# blockages for the step change that follows the netlist freeze. The ECO
# script removes them before it places its cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(2.72 * $dbu)}]
set core_box [$block getCoreArea]
set eco_strips 0

foreach unit {u_enc u_dec} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match "$unit.u_rc.*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    puts "eco rows: no cells of $unit.u_rc"
    continue
  }
  # The box holds the middle 90% of the instance's cells.
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 20}]
  set high [expr {[llength $xs] - 1 - $low}]
  set lx [lindex $xs $low]
  set ux [lindex $xs $high]
  set min_width [expr {round($::env(ECO_MIN_WIDTH) * $dbu)}]
  if {$ux - $lx < $min_width} {
    set middle [expr {($lx + $ux) / 2}]
    set lx [expr {$middle - $min_width / 2}]
    set ux [expr {$middle + $min_width / 2}]
  }
  set lx [expr {max($lx, [$core_box xMin])}]
  set ux [expr {min($ux, [$core_box xMax])}]
  set core_y [$core_box yMin]
  set ly [expr {$core_y + (([lindex $ys $low] - $core_y) / $row_height) * $row_height}]
  set uy [expr {$core_y + (([lindex $ys $high] - $core_y) / $row_height + 1) * $row_height}]
  set strip [expr {$::env(ECO_ROWS) * $row_height}]
  foreach {bottom top} [list [expr {$ly - $strip}] $ly $uy [expr {$uy + $strip}]] {
    set clear 1
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$lx < [$box xMax] && [$box xMin] < $ux && $bottom < [$box yMax] && [$box yMin] < $top} { set clear 0 }
    }
    if {!$clear || $bottom < [$core_box yMin] || $top > [$core_box yMax]} {
      puts "eco rows: a strip of $unit.u_rc meets a macro or the core edge and is left out"
      continue
    }
    # Taps stay where they are, so each row is blocked between its taps.
    for {set row $bottom} {$row < $top} {incr row $row_height} {
      set taps {}
      foreach inst [$block getInsts] {
        if {![string match "*tapvpwrvgnd*" [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        if {[$box yMin] >= $row + $row_height || [$box yMax] <= $row} continue
        if {[$box xMax] <= $lx || [$box xMin] >= $ux} continue
        lappend taps [list [$box xMin] [$box xMax]]
      }
      set from $lx
      foreach tap [lsort -integer -index 0 $taps] {
        lassign $tap tap_lx tap_ux
        if {$tap_lx > $from} { odb::dbBlockage_create $block $from $row $tap_lx [expr {$row + $row_height}] }
        set from [expr {max($from, $tap_ux)}]
      }
      if {$from < $ux} { odb::dbBlockage_create $block $from $row $ux [expr {$row + $row_height}] }
    }
    incr eco_strips
    puts [format "eco rows: %s.u_rc strip x %.1f to %.1f, y %.2f to %.2f um" $unit \
      [expr {$lx / double($dbu)}] [expr {$ux / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
  }
}
