# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the channels beside the macros,
# whose tracks carry the macros' side pins and the buses across the rows;
# buffers and legalization may still use them. A wide channel is kept free
# only along the macro sides.
proc soft_blockage {lx ly ux uy} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  $blockage setSoft
  return $blockage
}

set channel_count 0
foreach order [list $line_order $rate_order] {
  set boxes [lmap key $order { macro_box $key }]
  lassign [lindex $boxes 0] first_lx row_ly first_ux row_uy
  set edges [list $core_lx]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  lappend edges $core_ux
  foreach {left right} $edges {
    set width [expr {$right - $left}]
    if {$width <= 0} continue
    if {$width <= $::env(CHANNEL_SOFT_MAX)} {
      soft_blockage $left $row_ly $right $row_uy
    } else {
      if {$left > $core_lx} {
        soft_blockage $left $row_ly [expr {$left + $::env(CHANNEL_SIDE)}] $row_uy
      }
      if {$right < $core_ux} {
        soft_blockage [expr {$right - $::env(CHANNEL_SIDE)}] $row_ly $right $row_uy
      }
    }
    incr channel_count
  }
}
puts "blockages: soft blockages in $channel_count channels"
