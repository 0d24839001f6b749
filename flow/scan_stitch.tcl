# SCAN STITCH
# Chains 0 to 6 take the clk flops and chain 7 the apb_pclk flops, so no chain
# crosses a clock. Each domain's flops are cut into equal stripes by x and
# snaked through bands of y within a stripe. No chain ends on the first stage
# of a synchronizer, whose output would then reach scan_out unsynchronized.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock port that reaches a pin, through buffers and clock gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} { set input $candidate; break }
    }
    if {$input eq ""} { return "" }
    set iterm $input
  }
  return ""
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops_of [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops_of $clock]} {
    error "scan stitch: [$inst getName] is clocked by '$clock', neither clk nor apb_pclk"
  }
  lassign [center_of $inst] x y
  dict lappend flops_of $clock [list $x $y $inst]
}

# Order flops in bands of about two flop pitches, alternating in x.
proc snake {flops} {
  if {[llength $flops] < 2} { return [lmap flop $flops { lindex $flop 2 }] }
  set xs [lmap flop $flops { lindex $flop 0 }]
  set ys [lmap flop $flops { lindex $flop 1 }]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {2.0 * sqrt($width * $height / [llength $flops])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {int(($y - $bottom) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap flop [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $flop 2 }
}

proc is_first_stage {inst} {
  regexp {\.meta(\[|\$|$)} [$inst getName]
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# The scan output is tied low by the RTL. Follow its buffers back to the tie
# and hang the last flop's output there instead.
proc connect_scan_out {name source_net} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { error "scan stitch: $name has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "*__conb_*" $master]} {
      foreach bterm [$net getBTerms] { $bterm connect $source_net }
      return
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { error "scan stitch: $name is driven by $master" }
    set upstream [$input getNet]
    set upstream_driver [net_driver $upstream]
    if {$upstream_driver ne "" && [string match "*__conb_*" [[[$upstream_driver getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $source_net
      if {[llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
        odb::dbInst_destroy [$upstream_driver getInst]
        odb::dbNet_destroy $upstream
      }
      return
    }
    set net $upstream
  }
  error "scan stitch: no tie found behind $name"
}

# The scan inputs drive nothing in the RTL, so buffer_ports left them bare.
# Each gets a buffer at the first flop of its chain, so that no port meets
# logic directly.
proc scan_in_net {index first} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set buffer [odb::dbInst_create $block $master "scan_in_buffer_$index"]
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$first getLocation]
  $buffer setPlacementStatus PLACED
  return $net
}

proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  # Move the last flop that is no synchronizer's first stage to the end.
  for {set k [expr {[llength $flops] - 1}]} {$k >= 0} {incr k -1} {
    if {![is_first_stage [lindex $flops $k]]} break
  }
  if {$k < 0} { error "scan stitch: chain $index holds only synchronizer first stages" }
  set flops [concat [lreplace $flops $k $k] [list [lindex $flops $k]]]
  set previous [scan_in_net $index [lindex $flops 0]]
  foreach inst $flops {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $previous
    set previous [q_net $inst]
  }
  connect_scan_out "scan_out\[$index\]" $previous
  puts [format "scan chain %d: %d flops, first %s, last %s" $index [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

set core_flops [lsort -real -index 0 [dict get $flops_of clk]]
set chains $::env(SCAN_CORE_CHAINS)
set count [llength $core_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set from [expr {$chain * $count / $chains}]
  set to [expr {($chain + 1) * $count / $chains - 1}]
  stitch_chain $chain [snake [lrange $core_flops $from $to]]
}
stitch_chain $chains [snake [dict get $flops_of apb_pclk]]
global_connect
