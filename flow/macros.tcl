# MACRO PLACEMENT
# Line buffers form the south row, encoder slices west of decoder slices, all
# unflipped so that port 1 (read data, top edge) faces the logic band. Rate
# buffers form the north row under the frame-memory strip: the encoder pair
# unflipped so that u_fm_wr reads port 1 from the strip, the decoder pair
# flipped about x so that u_fm_rd writes port 0 from the strip.
proc grid_snap {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

# A macro's top edge is kept 0.8 um above a multiple of 6.9 um, which lines
# its pins up with the routing grid; other offsets overflowed at the pins.
proc top_on_grid {top direction} {
  set step [expr {($top - 0.8) / 6.9}]
  set step [expr {$direction eq "down" ? floor($step) : ceil($step)}]
  expr {$step * 6.9 + 0.8}
}

set block [ord::get_db_block]
set core_box [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[$core_box xMin] / double($dbu)}]
set core_ly [expr {[$core_box yMin] / double($dbu)}]
set core_ux [expr {[$core_box xMax] / double($dbu)}]
set core_uy [expr {[$core_box yMax] / double($dbu)}]

# Find the eight macros by master, and name each by unit and slice.
set macro_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $sram_masters} continue
  set name [$inst getName]
  set kind [expr {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" ? "line" : "rate"}]
  if {[string match "*u_enc*" $name]} {
    set unit enc
  } elseif {[string match "*u_dec*" $name]} {
    set unit dec
  } else {
    error "macro $name belongs to neither the encoder nor the decoder"
  }
  if {[string match "*_s0*" $name]} {
    set slice s0
  } elseif {[string match "*_s1*" $name]} {
    set slice s1
  } else {
    error "macro $name has no slice in its name"
  }
  set key $unit.$kind.$slice
  if {[dict exists $macro_of $key]} { error "two macros for $key" }
  dict set macro_of $key $inst
}
if {[dict size $macro_of] != 8} {
  error "expected 8 SRAM macros, found [dict size $macro_of]"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Place one row west to east. The channels are given west edge, encoder pair,
# middle, decoder pair and east edge; the middle channel takes what is left
# and must be at least its given width.
proc place_row {order channels bottom orients} {
  global macro_of core_lx core_ux
  set width 0.0
  foreach key $order {
    lassign [macro_size [dict get $macro_of $key]] w h
    set width [expr {$width + $w}]
  }
  lassign $channels west enc_pair middle_min dec_pair east
  set middle [expr {($core_ux - $core_lx) - $width - $west - $enc_pair - $dec_pair - $east}]
  if {$middle < $middle_min} {
    error [format "middle channel %.1f um is under its least width %.1f um" $middle $middle_min]
  }
  set gaps [list $west $enc_pair $middle $dec_pair]
  set x $core_lx
  foreach key $order gap $gaps orient $orients {
    set inst [dict get $macro_of $key]
    set x [grid_snap [expr {$x + $gap}] 0.46]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lassign [macro_size $inst] w h
    puts [format "macro %-10s %-34s x %8.2f y %8.2f %s" $key [$inst getName] $x $bottom $orient]
    set x [expr {$x + $w}]
  }
  puts [format "row channels: %.1f %.1f %.1f %.1f %.1f um" $west $enc_pair $middle $dec_pair \
    [expr {$core_ux - $x}]]
}

set line_order {enc.line.s0 enc.line.s1 dec.line.s0 dec.line.s1}
lassign [macro_size [dict get $macro_of enc.line.s0]] line_width line_height
set line_top [top_on_grid [expr {$core_ly + $::env(SOUTH_STRIP) + $line_height}] up]
set line_bottom [expr {$line_top - $line_height}]
place_row $line_order $::env(LINE_CHANNELS) $line_bottom {R0 R0 R0 R0}

set rate_order {enc.rate.s0 enc.rate.s1 dec.rate.s0 dec.rate.s1}
lassign [macro_size [dict get $macro_of enc.rate.s0]] rate_width rate_height
set rate_top [top_on_grid [expr {$core_uy - $::env(NORTH_STRIP)}] down]
set rate_bottom [expr {$rate_top - $rate_height}]
place_row $rate_order $::env(RATE_CHANNELS) $rate_bottom {R0 R0 MX MX}

puts [format "band between rows: y %.2f to %.2f um, south strip %.2f um, north strip %.2f um" \
  $line_top $rate_bottom [expr {$line_bottom - $core_ly}] [expr {$core_uy - $rate_top}]]
