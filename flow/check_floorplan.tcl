# Holds a saved stage and the flow's settings to the floorplan and scan
# targets. CHECK_DB names the database and CHECK_STAGE is floorplan or
# placed. Prints PASS or FAIL for each target and exits 1 on any failure.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_lef $::env(SRAM_LEF_DIR)/$master.lef
}
read_db $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
proc um {value} { expr {$value / double($::dbu)} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc is_tap {inst} { string match "*tapvpwrvgnd*" [[$inst getMaster] getName] }
proc is_buffer {master} { regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master }
proc is_inverter {master} { regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master }
proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }

set core [box_um [$block getCoreArea]]
lassign $core core_lx core_ly core_ux core_uy
set die [box_um [$block getDieArea]]
lassign $die die_lx die_ly die_ux die_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# OUTLINE AND STARTING UTILIZATION
verdict outline [expr {[near [expr {$core_width / $core_height}] $::env(CORE_ASPECT) 0.05]}] \
  [format "core %.2f x %.2f um, %.3f:1 east-west" $core_width $core_height [expr {$core_width / $core_height}]]
if {$stage eq "floorplan"} {
  set used 0.0
  set plain_flops 0
  foreach inst [$block getInsts] {
    if {[is_tap $inst]} continue
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {__e?df[a-z]+_[0-9]+$} [$master getName]]} { incr plain_flops }
  }
  set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
  if {$::env(UTILIZATION_HELD)} {
    verdict utilization [near $utilization $::env(CORE_UTILIZATION) 0.5] \
      [format "%.2f%% of the core in scan cells and macros, target %s%%" $utilization $::env(CORE_UTILIZATION)]
  } else {
    puts [format "check utilization: %.2f%% of the core in scan cells and macros, in the outline frozen at %s%%" \
      $utilization $::env(CORE_UTILIZATION)]
  }
  verdict scan_swap [expr {$plain_flops == 0}] "$plain_flops flops left without their scan twin"
}

# MACROS
# Line buffers in a south row and rate buffers in a north row, encoder west of
# decoder and slice 0 west of slice 1; line buffers and encoder rate buffers
# unflipped, decoder rate buffers flipped about x; top edges 0.8 um above a
# multiple of 6.9 um; at least 60 um apart and 14 um from the core edge.
set expected {
  enc.line.s0 R0 enc.line.s1 R0 dec.line.s0 R0 dec.line.s1 R0
  enc.rate.s0 R0 enc.rate.s1 R0 dec.rate.s0 MX dec.rate.s1 MX
}
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "sky130_sram_*" $master]} continue
  set name [$inst getName]
  set kind [expr {[string match "*32x512*" $master] ? "line" : "rate"}]
  set unit [expr {[string match "*u_enc*" $name] ? "enc" : "dec"}]
  set slice [expr {[string match "*_s0*" $name] ? "s0" : "s1"}]
  dict set macros $unit.$kind.$slice $inst
}
verdict macro_count [expr {[dict size $macros] == 8}] "[dict size $macros] of 8 SRAM macros found by master"
set macro_boxes {}
dict for {key orient} $expected {
  if {![dict exists $macros $key]} continue
  set inst [dict get $macros $key]
  set box [box_um [$inst getBBox]]
  lappend macro_boxes $key $box
  lassign $box lx ly ux uy
  verdict "orient $key" [expr {[$inst getOrient] eq $orient}] "[$inst getName] is [$inst getOrient], wants $orient"
  verdict "fixed $key" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "status [$inst getPlacementStatus]"
  set phase [expr {fmod($uy - 0.8 + 6900.0, 6.9)}]
  verdict "top edge $key" [expr {$phase < 0.01 || $phase > 6.89}] [format "top at %.3f um" $uy]
  set inside [expr {$lx >= $core_lx && $ly >= $core_ly && $ux <= $core_ux && $uy <= $core_uy}]
  set margins [list [expr {$lx - $core_lx}] [expr {$ly - $core_ly}] [expr {$core_ux - $ux}] [expr {$core_uy - $uy}]]
  set edge_ok $inside
  foreach margin $margins { if {$margin > 0.01 && $margin < 14.0} { set edge_ok 0 } }
  verdict "core edge $key" $edge_ok [format "margins %.1f %.1f %.1f %.1f um" {*}$margins]
}
set spacing_ok 1
set spacing_note "every pair at least 60 um apart"
foreach {key box} $macro_boxes {
  foreach {other other_box} $macro_boxes {
    if {$key >= $other} continue
    set gap_x [expr {max([lindex $other_box 0] - [lindex $box 2], [lindex $box 0] - [lindex $other_box 2])}]
    set gap_y [expr {max([lindex $other_box 1] - [lindex $box 3], [lindex $box 1] - [lindex $other_box 3])}]
    if {max($gap_x, $gap_y) < 59.99} {
      set spacing_ok 0
      set spacing_note [format "%s and %s only %.1f um apart" $key $other [expr {max($gap_x, $gap_y)}]]
    }
  }
}
verdict macro_spacing $spacing_ok $spacing_note
if {[dict size $macros] == 8} {
  set row_ok 1
  foreach row {line rate} {
    set y [lindex [dict get $macro_boxes enc.$row.s0] 1]
    set x -1
    foreach key [list enc.$row.s0 enc.$row.s1 dec.$row.s0 dec.$row.s1] {
      lassign [dict get $macro_boxes $key] lx ly
      if {![near $ly $y 0.01] || $lx <= $x} { set row_ok 0 }
      set x $lx
    }
  }
  set line_top [lindex [dict get $macro_boxes enc.line.s0] 3]
  set rate_bottom [lindex [dict get $macro_boxes enc.rate.s0] 1]
  set north_strip [expr {$core_uy - [lindex [dict get $macro_boxes enc.rate.s0] 3]}]
  verdict macro_rows [expr {$row_ok && $line_top < $rate_bottom}] \
    "line buffers south, rate buffers north, west to east by unit and slice"
  verdict north_strip [expr {$north_strip >= $::env(NORTH_STRIP) - 0.01}] [format "%.1f um above the rate buffers" $north_strip]
}

# KEEP-OUTS
set halo $::env(MACRO_HALO)
set soft 0
set hard {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft } else { lappend hard [box_um [$blockage getBBox]] }
}
verdict channel_blockages [expr {$soft >= 10}] "$soft soft blockages over the macro channels"
set intruders 0
set in_eco 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [box_um [$inst getBBox]]
  foreach {key macro_box} $macro_boxes {
    lassign $macro_box lx ly ux uy
    if {[overlaps $box [list [expr {$lx - $halo}] [expr {$ly - $halo}] [expr {$ux + $halo}] [expr {$uy + $halo}]]]} {
      incr intruders
      set example [$inst getName]
    }
  }
  foreach strip $hard {
    if {[overlaps $box $strip] && ![is_tap $inst]} { incr in_eco }
  }
}
verdict macro_halo [expr {$intruders == 0}] "$intruders cells within $halo um of a macro $example"
if {$stage eq "placed"} {
  verdict eco_rows [expr {[llength $hard] >= 4 && $in_eco == 0}] \
    "[llength $hard] pieces of free rows around the rate-control instances, $in_eco cells in them"
}

# PINS
proc pin_side {bterm} {
  global die_lx die_ly die_ux die_uy
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} { return none }
  set box [box_um [$pin getBBox]]
  lassign $box lx ly ux uy
  if {$lx <= $die_lx + 0.01} { return west }
  if {$ux >= $die_ux - 0.01} { return east }
  if {$ly <= $die_ly + 0.01} { return south }
  if {$uy >= $die_uy - 0.01} { return north }
  return inside
}
# Routing levels count li1 as the first, so met4 is the fifth.
set top_level [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
set wrong {}
set high_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    pix_in_* { set side west }
    pix_out_* { set side east }
    fm_* { set side north }
    default { set side south }
  }
  if {[pin_side $bterm] ne $side} { lappend wrong "$name on [pin_side $bterm]" }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
    }
  }
}
verdict pin_sides [expr {![llength $wrong]}] "[llength $wrong] ports off their edge [lrange $wrong 0 3]"

# ROUTING LAYERS
set supply_on_met5 1
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { set supply_on_met5 0; continue }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ne "met5"} { set supply_on_met5 0 }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { incr high_wires }
  }
}
verdict routing_layers [expr {$::env(SIGNAL_LAYERS) eq "met1-met4" && $high_pins == 0 && $high_wires == 0}] \
  "flow signal layers $::env(SIGNAL_LAYERS), $high_pins pin and $high_wires wire shapes above met4"
verdict supply_pins $supply_on_met5 "block supply pins on met5 only"

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through buffers and flops,
# SCD to Q; chains 0 to 6 hold clk flops and chain 7 apb_pclk flops.
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} { if {[$inst findITerm $pin] ne "NULL"} { set next [$inst findITerm $pin]; break } }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}
# Scan inputs and scan outputs reached from a net through buffers and
# inverters only, each with the parity of the inverters passed.
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    lassign $current current parity
    foreach bterm [$current getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port [$bterm getName] $parity] }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $parity]
      } elseif {$pin eq "A" && [is_buffer $master]} {
        set out [$inst findITerm X]
        if {[$out getNet] ne "NULL"} { lappend nets [list [$out getNet] $parity] }
      } elseif {$pin eq "A" && [is_inverter $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend nets [list [$out getNet] [expr {!$parity}]] }
      }
    }
  }
  return $found
}
if {$stage eq "placed"} {
  # Spare flops are tied off and stay out of the chains.
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} { incr scan_flops }
  }
  set chained 0
  set chain_lengths {}
  for {set index 0} {$index < 8} {incr index} {
    set want [expr {$index < 7 ? "clk" : "apb_pclk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set ok 1
    set note ""
    set last ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} { set ok 0; set note "[llength $loads] scan loads after $length flops"; break }
      lassign [lindex $loads 0] kind target parity
      if {$parity} { set ok 0; set note "an odd number of inverters before $target" }
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$index\]"} { set ok 0; set note "ends at $target" }
        break
      }
      incr length
      set last $target
      if {[clock_port [$target findITerm CLK]] ne $want} { set ok 0; set note "[$target getName] is not on $want" }
      set net [[$target findITerm Q] getNet]
      if {$net eq "NULL" || $length > 100000} { set ok 0; set note "open at [$target getName]"; break }
    }
    if {$last ne "" && [regexp {\.meta(\[|\$|$)} [$last getName]]} {
      set ok 0
      set note "ends on the synchronizer stage [$last getName]"
    }
    verdict "chain $index" [expr {$ok && $length > 0}] "$length flops on $want $note"
    incr chained $length
    lappend chain_lengths $length
  }
  verdict chain_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the eight chains"
  # scan_en reaches every scan flop through a tree of buffers.
  set nets [list [[$block findBTerm scan_en] getNet]]
  set tree_buffers 0
  set widest 0
  set enabled 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCE" && [$inst findITerm SCD] ne "NULL"} {
        incr enabled
      } elseif {[is_buffer $master]} {
        incr tree_buffers
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[is_inverter $master]} {
        incr tree_buffers
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  verdict scan_enable_tree [expr {$enabled == $scan_flops && $widest <= 64}] \
    "scan_en reaches $enabled of $scan_flops scan flops through $tree_buffers buffers, at most $widest loads a net"
}

puts "check: $failures failures"
exit [expr {$failures ? 1 : 0}]
