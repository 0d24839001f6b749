# PIN PLACEMENT
# Pins go on the edge that faces their neighbour: west pixel input, east pixel
# output, north frame memory over the unit that serves it, and the APB,
# clocks, reset and scan pins on the south edge, in the channel between the
# encoder and decoder line buffers.
proc macro_box {key} {
  global macro_of
  set box [[dict get $macro_of $key] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} { lappend names $name }
  }
  lsort -dictionary $names
}

# Spread pins evenly over a span of an edge, in the given order.
proc spread_pins {names edge from to} {
  global die
  lassign $die die_lx die_ly die_ux die_uy
  set count [llength $names]
  set pitch [expr {($to - $from) / ($count + 1)}]
  set layer [expr {$edge in {north south} ? "met2" : "met3"}]
  set track [expr {$layer eq "met2" ? 0.46 : 0.68}]
  set index 0
  foreach name $names {
    incr index
    set along [expr {$from + $index * $pitch}]
    set along [expr {round(($along - $track / 2) / $track) * $track + $track / 2}]
    switch $edge {
      west  { set location [list $die_lx $along] }
      east  { set location [list $die_ux $along] }
      south { set location [list $along $die_ly] }
      north { set location [list $along $die_uy] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  puts [format "pins: %3d on the %s edge from %.1f to %.1f um, pitch %.2f um" $count $edge $from $to $pitch]
}

set band_bottom [lindex [macro_box enc.line.s0] 3]
set band_top [lindex [macro_box enc.rate.s0] 1]

set west_pins [concat [port_bits pix_in_data*] [port_bits pix_in_valid] [port_bits pix_in_sof] \
  [port_bits pix_in_eol] [port_bits pix_in_ready]]
spread_pins $west_pins west $band_bottom $band_top

set east_pins [concat [port_bits pix_out_data*] [port_bits pix_out_valid] [port_bits pix_out_line_start]]
spread_pins $east_pins east $band_bottom $band_top

set write_pins [concat [port_bits fm_wr_addr*] [port_bits fm_wr_data*] [port_bits fm_wr_valid] \
  [port_bits fm_wr_ready]]
spread_pins $write_pins north [lindex [macro_box enc.rate.s0] 0] [lindex [macro_box enc.rate.s1] 2]

set read_pins [concat [port_bits fm_rd_req_addr*] [port_bits fm_rd_req_valid] [port_bits fm_rd_req_ready] \
  [port_bits {fm_rd_data\[*}] [port_bits fm_rd_data_valid] [port_bits fm_rd_data_ready]]
spread_pins $read_pins north [lindex [macro_box dec.rate.s0] 0] [lindex [macro_box dec.rate.s1] 2]

set south_pins [concat [port_bits scan_in*] [port_bits scan_mode] [port_bits scan_en] \
  [port_bits apb_pwdata*] [port_bits apb_paddr*] [port_bits apb_psel] [port_bits apb_penable] \
  [port_bits apb_pwrite] [port_bits rst_n] [port_bits clk] [port_bits apb_pclk] [port_bits apb_presetn] \
  [port_bits apb_prdata*] [port_bits apb_pready] [port_bits apb_pslverr] [port_bits scan_out*]]
spread_pins $south_pins south [lindex [macro_box enc.line.s1] 2] [lindex [macro_box dec.line.s0] 0]

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin ne "" && [$pin getPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [[ord::get_db_block] getBTerms]]} {
  error "pins: $placed of [llength [[ord::get_db_block] getBTerms]] ports placed"
}
