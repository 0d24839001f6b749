# ECO ROWS
# Rows above and below each rate-control instance are kept free by hard
# blockages for the step change that follows the netlist freeze. The ECO
# script removes them before it places its cells. Every piece starts and ends
# on the site grid, and a piece narrower than four sites is left to the
# placer: an empty gap that narrow between two cells would bring their
# nwells closer than the spacing rule allows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(2.72 * $dbu)}]
set core_box [$block getCoreArea]
set eco_strips 0
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set site_x0 [lindex [$first_row getOrigin] 0]
set min_piece [expr {4 * $site_width}]
set narrow_pieces 0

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
  set lx [expr {$site_x0 + int(ceil(($lx - $site_x0) / double($site_width))) * $site_width}]
  set ux [expr {$site_x0 + int(floor(($ux - $site_x0) / double($site_width))) * $site_width}]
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
      set pieces {}
      set from $lx
      foreach tap [lsort -integer -index 0 $taps] {
        lassign $tap tap_lx tap_ux
        if {$tap_lx > $from} { lappend pieces $from $tap_lx }
        set from [expr {max($from, $tap_ux)}]
      }
      if {$from < $ux} { lappend pieces $from $ux }
      foreach {piece_lx piece_ux} $pieces {
        if {($piece_lx - $site_x0) % $site_width || ($piece_ux - $site_x0) % $site_width} {
          error "eco rows: a piece at x $piece_lx to $piece_ux is off the site grid"
        }
        if {$piece_ux - $piece_lx < $min_piece} {
          incr narrow_pieces
          continue
        }
        odb::dbBlockage_create $block $piece_lx $row $piece_ux [expr {$row + $row_height}]
      }
    }
    incr eco_strips
    puts [format "eco rows: %s.u_rc strip x %.1f to %.1f, y %.2f to %.2f um" $unit \
      [expr {$lx / double($dbu)}] [expr {$ux / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
  }
}
puts "eco rows: $narrow_pieces pieces narrower than four sites left to the placer"
