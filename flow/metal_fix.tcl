source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(FIX_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(FIX_REPORTS)

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# CELL FUNCTIONS
# Outputs of flops, latches and clock gates are leaves, and every other
# output is evaluated from its Liberty function.
set functions [dict create]
set sequential [dict create]
set liberty [open $cell_lib_dir/[dict get $corner_libs slow]]
set cell ""
set pin ""
while {[gets $liberty line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    set pin ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
  } elseif {[regexp {^\s*(ff|latch|statetable)\s*\(} $line]} {
    dict set sequential $cell 1
  } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} expression
    dict set functions $cell $pin [string map {! ~} $expression]
  }
}
close $liberty
foreach cell [dict keys $sequential] {
  dict unset functions $cell
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc combinational {iterm} {
  dict exists $::functions [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]
}

# A buffer or inverter passes its single input on.
proc single_input {iterm} {
  if {![combinational $iterm]} { return "" }
  set function [dict get $::functions [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
  if {[regexp {^\(?\$v\((\w+)\)\)?$} $function -> input]} { return [list $input 0] }
  if {[regexp {^\(?~\$v\((\w+)\)\)?$} $function -> input]} { return [list $input 1] }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  expr {hypot($x1 - $x2, $y1 - $y2) / $::dbu}
}

proc location {inst} {
  lassign [center $inst] x y
  format "(%.1f, %.1f) um" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      dict set layers [[[$decoder getVia] getTopLayer] getName] 1
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                          $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  dict keys $layers
}

proc on_met4 {net} {
  set layers [wire_layers $net]
  expr {"met4" in $layers || "met5" in $layers}
}

# REGISTERS
# A register goes by its RTL name, the database name without the synthesis
# suffix. Each one that the fix reads must be found exactly once.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  regsub {\$.*$} $name "" name
  dict lappend registers $name $inst
}

proc register {name} {
  set found [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
  if {[llength $found] != 1} { error "fix: [llength $found] registers named $name, not one" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "fix: [$inst getName]/$pin is not connected" }
  return $net
}

set core_sync [register u_core_live_sync.sync_out]
set hs_open_reg [register hs_open]
set wdata_reg [register {u_regs.wdata_q[14]}]
set read_14 [register {u_regs.prdata_q[14]}]
set read_4 [register {u_regs.prdata_q[4]}]
set id_read [register u_regs.id_read_q]

set core_seen [pin_net $core_sync Q]
set hs_open [pin_net $hs_open_reg Q]
set wdata_14 [pin_net $wdata_reg Q]
set id_read_data [pin_net $id_read D]

# READ DATA CUTS
# The OR into a read data flop goes on the first net back from its D pin,
# through buffers that drive nothing else, whose wiring lies below met4.
# That net loses a pin, and its wires are routed anew. Where the walk meets a
# NAND whose output carries met4, an input of that NAND below met4 takes an
# AND with the term's complement instead, which ORs the term into its output.
proc data_cut {flop} {
  set iterm [$flop findITerm D]
  for {set step 0} {$step < 8} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    if {![on_met4 $net]} { return [list $iterm or] }
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getITerms]] != 2} break
    if {[string match sky130_fd_sc_hd__nand* [[[$driver getInst] getMaster] getName]]} {
      foreach input [[$driver getInst] getITerms] {
        if {![$input isInputSignal]} continue
        set input_net [$input getNet]
        if {$input_net eq "NULL" || [on_met4 $input_net] || [llength [$input_net getITerms]] != 2} continue
        return [list $input nand]
      }
      break
    }
    if {[single_input $driver] ne [list A 0]} break
    set iterm [[$driver getInst] findITerm A]
  }
  error "fix: no net below met4 ahead of [$flop getName]/D"
}

lassign [data_cut $read_14] read_14_cut read_14_kind
lassign [data_cut $read_4] read_4_cut read_4_kind
set read_14_data [$read_14_cut getNet]
set read_4_data [$read_4_cut getNet]
puts "fix: read data bit 14 taken at [[$read_14_cut getInst] getName]/[[$read_14_cut getMTerm] getName] from [$read_14_data getName], by [expr {$read_14_kind eq "or" ? "an OR" : "an AND into a NAND"}]"
puts "fix: read data bit 4 taken at [[$read_4_cut getInst] getName]/[[$read_4_cut getMTerm] getName] from [$read_4_data getName], by [expr {$read_4_kind eq "or" ? "an OR" : "an AND into a NAND"}]"

# DECODE NETS
# The write and read strobes of STATUS are taken from the logic that clears
# and reads the other STATUS bits. A net qualifies when its whole cone, over
# every value of the transfer and address registers, gives the strobe.
set leaf_names {u_regs.psel_q u_regs.penable_q u_regs.answered u_regs.pwrite_q}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend leaf_names "u_regs.word_q\[$bit\]"
}
set rows [expr {1 << [llength $leaf_names]}]
set mask [expr {(1 << $rows) - 1}]
set leaf_words [dict create]
set index 0
foreach name $leaf_names {
  set span [expr {1 << $index}]
  set word [expr {((1 << $span) - 1) << $span}]
  for {set length [expr {2 * $span}]} {$length < $rows} {set length [expr {2 * $length}]} {
    set word [expr {$word | ($word << $length)}]
  }
  dict set leaf_words [pin_net [register $name] Q] $word
  set word_of($name) $word
  incr index
}

set sel_status [expr {$word_of(u_regs.word_q\[1\]) & ~$word_of(u_regs.word_q\[0\]) & $mask}]
for {set bit 2} {$bit < 10} {incr bit} {
  set sel_status [expr {$sel_status & ~$word_of(u_regs.word_q\[$bit\])}]
}
set start [expr {$word_of(u_regs.psel_q) & (~$word_of(u_regs.penable_q) | ~$word_of(u_regs.answered)) & $mask}]
set write_status [expr {$start & $word_of(u_regs.pwrite_q) & $sel_status}]
set read_status [expr {$start & ~$word_of(u_regs.pwrite_q) & $sel_status & $mask}]

# Value of a net over all rows, or "" where its cone leaves the registers above.
proc cone_value {net} {
  global values
  if {[dict exists $values $net]} { return [dict get $values $net] }
  set value ""
  set driver [net_driver $net]
  if {$driver ne "" && [combinational $driver]} {
    set inst [$driver getInst]
    set function [dict get $::functions [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    array set v {}
    set known 1
    foreach iterm [$inst getITerms] {
      set input [[$iterm getMTerm] getName]
      if {![string match "*\$v($input)*" $function]} continue
      if {[$iterm getNet] eq "NULL" || [set v($input) [cone_value [$iterm getNet]]] eq ""} {
        set known 0
        break
      }
    }
    if {$known} { set value [expr "($function) & \$::mask"] }
  }
  dict set values $net $value
  return $value
}
set values $leaf_words

proc fanin_nets {iterms depth} {
  set nets [dict create]
  set frontier {}
  foreach iterm $iterms { lappend frontier [$iterm getNet] }
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $nets $net]} continue
      dict set nets $net 1
      set driver [net_driver $net]
      if {$driver eq "" || ![combinational $driver]} continue
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
      }
    }
    set frontier $next
  }
  dict keys $nets
}

proc strobe_net {label word data_pins near} {
  set found {}
  foreach net [fanin_nets $data_pins 5] {
    if {[cone_value $net] eq $word} { lappend found [list [distance [center [[net_driver $net] getInst]] $near] $net] }
  }
  if {![llength $found]} { error "fix: no net carries $label" }
  set net [lindex [lsort -real -index 0 $found] 0 1]
  puts "fix: $label on [$net getName], one of [llength $found] nets that carry it"
  return $net
}

set status_clear_pins {}
set status_read_pins {}
for {set bit 0} {$bit < 14} {incr bit} {
  lappend status_clear_pins [[register "u_regs.status_q\[$bit\]"] findITerm D]
  lappend status_read_pins [[register "u_regs.prdata_q\[$bit\]"] findITerm D]
}
set write_status_net [strobe_net "write_start & sel_status" $write_status $status_clear_pins [center $wdata_reg]]
set read_status_net [strobe_net "read start & sel_status" $read_status $status_read_pins [center $read_14]]

# CLOCK AND RESET NETS
# An apb_pclk leaf reaches the port through buffers and an even number of
# inverters only, so no gate lies on it.
proc clock_port {net} {
  set inverted 0
  for {set step 0} {$step < 64} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1 || $inverted} { return "" }
      return [[lindex $bterms 0] getName]
    }
    set through [single_input $driver]
    if {$through eq ""} { return "" }
    set inverted [expr {$inverted ^ [lindex $through 1]}]
    set net [[[$driver getInst] findITerm [lindex $through 0]] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set apb_leaves [dict create]
set apb_registers [dict create]
dict for {name insts} $registers {
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [string match spare_* [$inst getName]]} continue
    if {![dict exists $apb_leaves $net]} {
      dict set apb_leaves $net [expr {[clock_port $net] eq "apb_pclk"}]
    }
    if {[dict get $apb_leaves $net]} { dict set apb_registers $inst 1 }
  }
}
set apb_leaves [dict filter $apb_leaves value 1]
puts "fix: [dict size $apb_leaves] apb_pclk leaf nets, [dict size $apb_registers] registers on them"
if {![dict exists $apb_registers $read_14]} { error "fix: [$read_14 getName] is not on an apb_pclk leaf" }

# The APB reset tree is traced from the reset pin of a register that the
# RTL resets with apb_rst_n, back through buffers to its root and forward
# to every net that resets a register.
set reset_net [pin_net $read_14 RESET_B]
while {[set driver [net_driver $reset_net]] ne "" && [single_input $driver] ne "" && ![lindex [single_input $driver] 1]} {
  set reset_net [pin_net [$driver getInst] [lindex [single_input $driver] 0]]
}
set reset_root $reset_net
set reset_nets {}
set queue [list $reset_root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B" && [lsearch -exact $reset_nets $net] < 0} { lappend reset_nets $net }
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [single_input $output] eq [list [[$iterm getMTerm] getName] 0]} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "fix: apb_rst_n tree from [$reset_root getName], [llength $reset_nets] nets to reset pins"

# SPARE CELLS
# Every group holds the plan's mix. A spare is free while its inputs are on
# its group's ties and its outputs are open.
source $::env(FLOW_SCRIPTS)/spare_check.tcl
set group_mix {}
dict for {stem masters} $::spare_mix {
  foreach name $masters { dict incr group_mix sky130_fd_sc_hd__$name }
}
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} continue
  dict lappend groups $group $inst
}
dict for {group insts} $groups {
  set mix [dict create]
  foreach inst $insts { dict incr mix [[$inst getMaster] getName] }
  dict for {master count} $group_mix {
    if {![dict exists $mix $master] || [dict get $mix $master] != $count} {
      error "fix: spare group $group has [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}] $master, not $count"
    }
  }
  set group_size [tcl::mathop::+ {*}[dict values $group_mix]]
  if {[llength $insts] != $group_size} { error "fix: spare group $group has [llength $insts] cells, not $group_size" }
}
puts "fix: [dict size $groups] spare groups"

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_g*_lo [$net getName]] && ![string match spare_g*_hi [$net getName]]} { return 0 }
    }
  }
  return 1
}

# The spare groups' reach holds at the status register too.
set spare_flops 0
set spare_gates 0
dict for {group insts} $groups {
  foreach inst $insts {
    if {[distance [center $inst] [center $read_14]] > $::env(SPARE_REACH)} continue
    switch [[$inst getMaster] getName] {
      sky130_fd_sc_hd__sdfrtp_1 { incr spare_flops }
      sky130_fd_sc_hd__conb_1 {}
      default { incr spare_gates }
    }
  }
}
puts "fix: $spare_flops spare flops and $spare_gates spare gates within $::env(SPARE_REACH) um of [$read_14 getName]"
if {$spare_flops < $::env(SPARE_FLOPS) || $spare_gates < $::env(SPARE_GATES)} { error "fix: fewer spares near the status register than the plan gives" }

set taken [dict create]
proc take_spare {master near role} {
  set best ""
  dict for {group insts} $::groups {
    foreach inst $insts {
      if {[[$inst getMaster] getName] ne $master || [dict exists $::taken $inst] || ![is_free $inst]} continue
      set gap [distance [center $inst] $near]
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $inst] }
    }
  }
  if {$best eq ""} { error "fix: no free $master left" }
  lassign $best gap inst
  dict set ::taken $inst $role
  $inst setDoNotTouch 0
  puts [format "fix: spare %s at %s, %.1f um from its aim, as %s" [$inst getName] [location $inst] $gap $role]
  return $inst
}

proc midpoint {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# CLOCK LEAVES OF THE SPARE FLOPS
# A leaf takes a spare flop only with room below the clock-path limit of
# 0.23 ns, judged on the start database extracted at the slow corner, since
# the flop's pin and branch slow it. Of those, the leaf whose nearest clock
# pin lies closest to the flop gets the shortest branch, and each flop is
# the free spare flop that has such a pin nearest, with half the weight on
# its distance from the logic it serves, within the spares' reach.
set clock_slew_limit 0.23
set leaf_room 0.02
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $::env(FIX_REPORTS)/start_slow.spef
read_spef -corner slow $::env(FIX_REPORTS)/start_slow.spef
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set start_slew_violations [sta::max_slew_violation_count]
set roomy_leaves [dict create]
dict for {net flag} $apb_leaves {
  if {[leaf_slew $net] <= $clock_slew_limit - $leaf_room} { dict set roomy_leaves $net 1 }
}
puts "fix: [dict size $roomy_leaves] of [dict size $apb_leaves] apb_pclk leaves with $leaf_room ns of room"

proc nearest_leaf {flop} {
  set best ""
  dict for {net flag} $::roomy_leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set gap [distance [center [$iterm getInst]] [center $flop]]
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net] }
    }
  }
  return $best
}

proc take_spare_flop {near role} {
  set best ""
  dict for {group insts} $::groups {
    foreach inst $insts {
      if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdfrtp_1" || [dict exists $::taken $inst] || ![is_free $inst]} continue
      set gap [distance [center $inst] $near]
      if {$gap > $::env(SPARE_REACH)} continue
      set cost [expr {[lindex [nearest_leaf $inst] 0] + 0.5 * $gap}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $inst $gap] }
    }
  }
  if {$best eq ""} { error "fix: no free spare flop within reach for $role" }
  lassign $best cost inst gap
  dict set ::taken $inst $role
  $inst setDoNotTouch 0
  puts [format "fix: spare %s at %s, %.1f um from its aim, as %s" [$inst getName] [location $inst] $gap $role]
  return $inst
}

set was_seen_flop [take_spare_flop [midpoint [list $core_sync $hs_open_reg]] core_was_seen]
set status_flop [take_spare_flop [center $read_14] u_regs.core_reset_status]
set open_gate [take_spare sky130_fd_sc_hd__nand2_1 [midpoint [list $was_seen_flop $hs_open_reg]] "core_was_seen & hs_open, inverted"]
set set_gate [take_spare sky130_fd_sc_hd__nor2_1 [midpoint [list $open_gate $core_sync]] core_reset_seen]
# The clear's NAND reads two nets of the base and is placed by their drivers,
# so that those nets gain short branches only. Aimed between the write data
# register and the status flop, it took a spare 460 um from the register on
# one base, and the register's net broke the slew limit.
set keep_gate [take_spare sky130_fd_sc_hd__nand2_1 [midpoint [list $wdata_reg [[net_driver $write_status_net] getInst]]] "the clear of bit 14, inverted"]
set next_gate [take_spare sky130_fd_sc_hd__a21o_1 [center $status_flop] "the next state of bit 14"]
set read_14_place [center [$read_14_cut getInst]]
set read_4_place [center [$read_4_cut getInst]]
if {$read_14_kind eq "or"} {
  set read_gate [take_spare sky130_fd_sc_hd__a21o_1 $read_14_place "read data bit 14"]
} else {
  set read_term_gate [take_spare sky130_fd_sc_hd__nand2_1 $read_14_place "the read of bit 14, inverted"]
  set read_gate [take_spare sky130_fd_sc_hd__and2_1 $read_14_place "read data bit 14, into its NAND"]
}
if {$read_4_kind eq "or"} {
  set id_gate [take_spare sky130_fd_sc_hd__or2_1 $read_4_place "read data bit 4"]
} else {
  set id_term_gate [take_spare sky130_fd_sc_hd__inv_2 $read_4_place "the ID read, inverted"]
  set id_gate [take_spare sky130_fd_sc_hd__and2_1 $read_4_place "read data bit 4, into its NAND"]
}

# RESET AND SCAN OF THE SPARE FLOPS
proc nearest_reset {flop} {
  set best ""
  foreach net $::reset_nets {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set gap [distance [center [$driver getInst]] [center $flop]]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net] }
  }
  if {$best eq ""} { error "fix: no driven apb_rst_n net" }
  return [lindex $best 1]
}

# A link of an apb_pclk chain runs from the Q of one scan flop on an
# apb_pclk leaf to the SCD of the next. The link is cut, so its wiring
# must lie below met4.
proc nearest_link {flop} {
  set best ""
  dict for {inst flag} $::apb_registers {
    if {$inst eq $flop || [$inst findITerm SCD] eq "NULL"} continue
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL" || [set driver [net_driver $net]] eq ""} continue
    if {[[$driver getMTerm] getName] ne "Q" || ![dict exists $::apb_registers [$driver getInst]] && ![dict exists $::taken [$driver getInst]]} continue
    if {[on_met4 $net]} continue
    set gap [distance [center $inst] [center $flop]]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $inst] }
  }
  if {$best eq ""} { error "fix: no apb_pclk scan link" }
  return [lindex $best 1]
}

set touched [dict create]
set losing [dict create]
set joined [dict create]
set unjoined [dict create]
set rewired {}
# Nets held by dont_touch, such as the spares' ties, are freed while the
# pin moves and held again after.
proc connect {inst pin net} {
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched $old 1
    if {[dict exists $::joined $old] && $iterm in [dict get $::joined $old]} {
      dict set ::unjoined $old 1
    } else {
      dict set ::losing $old 1
    }
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $inst_held
  dict set ::touched $net 1
  dict lappend ::joined $net $iterm
  lappend ::rewired [list [$inst getName]/$pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "fix: net $name exists already" }
  odb::dbNet_create $::block $name
}

# REWIRING
set_routing_layers -signal met1-met3

set was_seen [new_net core_was_seen]
set status_bit [new_net u_regs.core_reset_status]
set was_seen_open_n [new_net fix_was_seen_open_n]
set reset_seen [new_net core_reset_seen]
set keep [new_net fix_core_reset_keep]
set status_next [new_net fix_core_reset_next]
set read_14_new [new_net fix_prdata_14]
set read_4_new [new_net fix_prdata_4]

connect $was_seen_flop D $core_seen
connect $was_seen_flop Q $was_seen
connect $open_gate A $was_seen
connect $open_gate B $hs_open
connect $open_gate Y $was_seen_open_n
connect $set_gate A $was_seen_open_n
connect $set_gate B $core_seen
connect $set_gate Y $reset_seen

connect $keep_gate A $write_status_net
connect $keep_gate B $wdata_14
connect $keep_gate Y $keep
connect $next_gate A1 $status_bit
connect $next_gate A2 $keep
connect $next_gate B1 $reset_seen
connect $next_gate X $status_next
connect $status_flop D $status_next
connect $status_flop Q $status_bit

if {$read_14_kind eq "or"} {
  connect $read_gate A1 $read_status_net
  connect $read_gate A2 $status_bit
  connect $read_gate B1 $read_14_data
} else {
  set read_term_n [new_net fix_read_14_n]
  connect $read_term_gate A $read_status_net
  connect $read_term_gate B $status_bit
  connect $read_term_gate Y $read_term_n
  connect $read_gate A $read_14_data
  connect $read_gate B $read_term_n
}
connect $read_gate X $read_14_new
connect [$read_14_cut getInst] [[$read_14_cut getMTerm] getName] $read_14_new
if {$read_4_kind eq "or"} {
  connect $id_gate A $read_4_data
  connect $id_gate B $id_read_data
} else {
  set id_term_n [new_net fix_id_read_n]
  connect $id_term_gate A $id_read_data
  connect $id_term_gate Y $id_term_n
  connect $id_gate A $read_4_data
  connect $id_gate B $id_term_n
}
connect $id_gate X $read_4_new
connect [$read_4_cut getInst] [[$read_4_cut getMTerm] getName] $read_4_new

set scan_ends {}
foreach flop [list $was_seen_flop $status_flop] {
  lassign [nearest_leaf $flop] gap leaf
  connect $flop CLK $leaf
  puts [format "fix: %s clocked by %s (%d sinks), a clock pin %.1f um and the driver %.1f um away" [$flop getName] \
    [$leaf getName] [expr {[llength [$leaf getITerms]] - 1}] $gap [distance [center [[net_driver $leaf] getInst]] [center $flop]]]
  set reset [nearest_reset $flop]
  connect $flop RESET_B $reset
  puts "fix: [$flop getName] reset by [$reset getName]"
  set next [nearest_link $flop]
  set chain [pin_net $next SCD]
  set previous [[net_driver $chain] getInst]
  connect $flop SCD $chain
  connect $flop SCE [pin_net $next SCE]
  connect $next SCD [pin_net $flop Q]
  lappend scan_ends [$next getName]/SCD
  puts [format "fix: %s in the scan chain between %s and %s, %.1f um away" [$flop getName] [$previous getName] \
    [$next getName] [distance [center $next] [center $flop]]]
}

# BRANCHES OF NETS WITH MET4 WIRES
# A net with wires on met4 keeps them all. The router joins a new pin to the
# nearest part of the net, which may be on met4, so such a net gains no pin
# of the fix but a spare buffer taken nearest its driver, where its wiring
# starts low, and the fix's pins hang on the buffer's output.
set branches 0
dict for {net pins} $joined {
  if {![on_met4 $net]} continue
  set loads {}
  foreach iterm $pins {
    if {[$iterm getNet] eq $net && [$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {![llength $loads]} continue
  set driver [net_driver $net]
  if {$driver eq ""} { error "fix: [$net getName] has wires on met4 and no driving cell to branch from" }
  set buffer [take_spare sky130_fd_sc_hd__buf_2 [center [$driver getInst]] "branch of [$net getName]"]
  set branch [new_net fix_branch_[incr branches]]
  connect $buffer A $net
  connect $buffer X $branch
  foreach iterm $loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $branch
  }
  # The net was not routed to those pins, so it loses none of its wiring.
  dict unset unjoined $net
}

# The tie nets lose pins, and the spares' inputs are all taken.
foreach inst [dict keys $taken] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [string match spare_g* [$net getName]])} {
      error "fix: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}
foreach inst [dict keys $taken] {
  $inst setDoNotTouch 1
}
set planned [expr {8 + ($read_14_kind eq "nand") + ($read_4_kind eq "nand") + $branches}]
if {[dict size $taken] != $planned} { error "fix: [dict size $taken] spare cells used, not $planned" }
puts "fix: [llength $rewired] pins connected, [dict size $touched] nets touched"
foreach entry $rewired {
  puts "fix: pin [lindex $entry 0] from [lindex $entry 1] to [lindex $entry 2]"
}

# ROUTING
# Wiring is removed only on touched nets that lie below met4. A net with
# wires on met4 only gains pins: it keeps its wiring, and the router extends
# the lower part to the new pins, so that met4 and met5 stay as they were.
proc route_touched {nets} {
  set kept {}
  # The session starts after the rewiring, so that a net with met4 wires,
  # which only gains a buffer's input, keeps its wiring through the global
  # route, and the detailed route adds the branch to it.
  global_route -start_incremental
  foreach net $nets {
    if {[on_met4 $net]} {
      if {[dict exists $::losing $net] || [dict exists $::unjoined $net]} { error "fix: [$net getName] loses a pin and has wires on met4" }
      lappend kept [$net getName]
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "fix: [expr {[llength $nets] - [llength $kept]}] nets routed anew, [llength $kept] extended below met4: $kept"

  global_route -end_incremental -congestion_report_file $::env(FIX_REPORTS)/congestion.rpt
  detailed_route -bridge_antennas -output_drc $::env(FIX_REPORTS)/route_drc.rpt

  # Antennas are mended with bridges, so that no diode is added.
  set antenna_violations [check_antennas -report_file $::env(FIX_REPORTS)/antennas.rpt]
  if {$antenna_violations} {
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
    detailed_route -bridge_antennas -output_drc $::env(FIX_REPORTS)/route_drc.rpt
    set antenna_violations [check_antennas -report_file $::env(FIX_REPORTS)/antennas.rpt]
  }
  puts "fix: $antenna_violations antenna violations"
  if {$antenna_violations} { error "fix: $antenna_violations antenna violations" }
  if {[file size $::env(FIX_REPORTS)/route_drc.rpt]} { error "fix: the router left violations, see route_drc.rpt" }
  set wiring_faults [check_wiring]
  puts "fix: $wiring_faults wiring faults"
  if {$wiring_faults} { error "fix: $wiring_faults wiring faults" }
  return $kept
}

proc extract_corners {} {
  foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(FIX_REPORTS)/$corner.spef
    read_spef -corner $corner $::env(FIX_REPORTS)/$corner.spef
  }
}

proc worst_slew {net} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] && [get_property $pin slew_max] > $worst} {
      set worst [get_property $pin slew_max]
      set worst_pin [get_full_name $pin]
    }
  }
  list $worst $worst_pin
}

set kept [route_touched [dict keys $touched]]
extract_corners

# REPEATERS
# Where a pin of a net that gained pins sees more than 0.8 ns at the slow
# corner, the pins that the fix joined to the net move behind a free spare
# buffer taken nearest its driver, and the touched nets are routed again.
# The room below the 1.0 ns limit of the constraints is for the sign-off's
# own extraction, which put one such net 0.1 ns higher. At 0.6 ns the
# freeze's base asked a repeater on a net with met4 wires, which the fix
# may not reroute.
set repeat_slew 0.8
set repeaters 0
dict for {net pins} $joined {
  if {[$net getSigType] ne "SIGNAL" || [string match spare_g* [$net getName]]} continue
  lassign [worst_slew $net] slew worst_pin
  if {$slew <= $repeat_slew} continue
  set driver [net_driver $net]
  if {$driver eq ""} { error "fix: [$net getName] has a slew of $slew ns and no driving cell to repeat" }
  set loads {}
  foreach iterm $pins {
    if {[$iterm getNet] eq $net && [$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {![llength $loads]} { error "fix: [$net getName] has a slew of $slew ns at $worst_pin without pins of the fix" }
  set buffer [take_spare sky130_fd_sc_hd__buf_2 [center [$driver getInst]] "repeater of [$net getName]"]
  set repeated [new_net fix_repeat_[incr repeaters]]
  connect $buffer A $net
  connect $buffer X $repeated
  foreach iterm $loads {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $repeated
  }
  $buffer setDoNotTouch 1
  puts [format "fix: slew %.3f ns at %s, %d pins moved behind %s" $slew $worst_pin [llength $loads] [$buffer getName]]
}
if {$repeaters} {
  set kept [route_touched [dict keys $touched]]
  extract_corners
}
if {[dict size $taken] != $planned + $repeaters} { error "fix: [dict size $taken] spare cells used, not [expr {$planned + $repeaters}]" }

foreach name $kept {
  set layers [wire_layers [$block findNet $name]]
  puts "fix: $name on [lsort $layers]"
}

# CELLS
# Every cell, fill included, stands where it stood, with its master.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "fix: cell $name added or changed"
    incr changed
  }
}
set cells [llength [$block getInsts]]
puts "fix: $cells cells against [dict size $start_cells] at the start, $changed added or changed"
if {$changed || $cells != [dict size $start_cells]} { error "fix: cells were added, removed, moved or resized" }

# TIMING
# The fix's endpoints are timed on wires extracted at both corners.
set worst 1e9
set endpoints [list [$was_seen_flop getName]/D [$status_flop getName]/D [$read_14 getName]/D [$read_4 getName]/D \
  [$was_seen_flop getName]/SCD [$status_flop getName]/SCD {*}$scan_ends]
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "fix: slack at %s, setup %.3f ns, hold %.3f ns" $endpoint $setup $hold]
  set worst [expr {min($worst, $setup, $hold)}]
}
report_worst_slack -max
report_worst_slack -min

# Every net that the fix touched stays within the slew limit at both corners.
set worst_net ""
set worst_net_slew 0.0
dict for {net flag} $touched {
  if {[$net getSigType] ne "SIGNAL"} continue
  set slew [lindex [worst_slew $net] 0]
  if {$slew > $worst_net_slew} {
    set worst_net_slew $slew
    set worst_net [$net getName]
  }
}
set slew_violations [sta::max_slew_violation_count]
puts [format "fix: slew at most %.3f ns on the touched nets (%s), %d slew violations against %d at the start" \
  $worst_net_slew $worst_net $slew_violations $start_slew_violations]
if {$slew_violations > $start_slew_violations} {
  report_check_types -max_slew -violators
  error "fix: the fix adds [expr {$slew_violations - $start_slew_violations}] slew violations"
}

# A leaf that takes a spare flop must stay within the release's limit on
# clock pins at the slow corner.
foreach flop [list $was_seen_flop $status_flop] {
  set leaf [[$flop findITerm CLK] getNet]
  set leaf_slew [leaf_slew $leaf]
  puts [format "fix: %s clock pin slew %.3f ns, worst on %s %.3f ns" [$flop getName] \
    [get_property [get_pins [$flop getName]/CLK] slew_max] [$leaf getName] $leaf_slew]
  if {$leaf_slew > $clock_slew_limit} { error "fix: [$leaf getName] has a slew of $leaf_slew ns on a clock pin" }
}
if {$worst < 0} { error [format "fix: an endpoint of the fix misses by %.3f ns" $worst] }

# HAND-OFF
file mkdir $::env(FIX_OUT)
write_db $::env(FIX_OUT)/fbc.odb
write_abstract_lef -bloat_occupied_layers $::env(FIX_OUT)/fbc.lef
write_def $::env(FIX_OUT)/fbc.def
write_verilog $::env(FIX_OUT)/fbc.v
write_verilog -include_pwr_gnd $::env(FIX_OUT)/fbc_power.v
