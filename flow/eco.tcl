source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(2.72 * $dbu)}]
set units {u_enc.u_rc u_dec.u_rc}
set start_insts [llength [$block getInsts]]

# ECO ROWS
# The rows that flow/eco_rows.tcl kept free are its only hard blockages, each
# one row high.
set strips {}
set cleared 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$box yMax] - [$box yMin] != $row_height} continue
  lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
  incr cleared
}
puts "eco rows: $cleared blockages removed"

# CELL FUNCTIONS
# Combinational outputs are evaluated from the Liberty functions. Outputs of
# flops, latches, clock gates, tri-states and macros are leaves of the cones.
set functions [dict create]
set leaf_masters [dict create]
set liberty [open $cell_lib_dir/[dict get $corner_libs slow]]
set cell ""
set pin ""
while {[gets $liberty line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
    set pin ""
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
  } elseif {[regexp {^\s*(ff|latch|statetable)\s*\(} $line] || [regexp {^\s*three_state\s*:} $line]} {
    dict set leaf_masters $cell 1
  } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
    dict set functions $cell $pin $function
  }
}
close $liberty

# Signatures are words of random patterns, one bit a pattern. In half of the
# patterns every bus bit from a random index up, and at index 0 every single
# bit, takes one fill value, so that compares against small constants and
# between near values are also met; uniform patterns alone let such nets pass
# for one another.
set width 4096
set mask [expr {(1 << $width) - 1}]
expr {srand(12345)}

proc random_word {} {
  set value 0
  for {set bit 0} {$bit < $::width} {incr bit 30} {
    set value [expr {($value << 30) | int(rand() * (1 << 30))}]
  }
  expr {$value & $::mask}
}

set fill_value [random_word]
set above_cut {}
set cuts {}
for {set pattern 0} {$pattern < $width} {incr pattern} {
  lappend cuts [expr {$pattern % 2 ? int(rand() * 17) : 64}]
}
for {set index 0} {$index < 64} {incr index} {
  set word 0
  for {set pattern [expr {$width - 1}]} {$pattern >= 0} {incr pattern -1} {
    set word [expr {($word << 1) | ([lindex $cuts $pattern] <= $index)}]
  }
  lappend above_cut $word
}

set expressions [dict create]
dict for {cell pins} $functions {
  if {[dict exists $leaf_masters $cell]} continue
  dict for {pin function} $pins {
    if {$function eq "1"} {
      set expression {$mask}
    } elseif {$function eq "0"} {
      set expression 0
    } else {
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} expression
      set expression [string map {! ~} $expression]
    }
    dict set expressions $cell $pin "($expression) & \$mask"
  }
}

proc leaf_value {key} {
  global leaf_values
  if {![dict exists $leaf_values $key]} {
    set value [random_word]
    if {![regexp {\\\[([0-9]+)\\\][^/]*/[^/]*$} $key -> index] && ![regexp {\[([0-9]+)\]$} $key -> index]} {
      set index 0
    }
    set above [lindex $::above_cut [expr {min($index, 63)}]]
    set value [expr {($value & ~$above & $::mask) | ($::fill_value & $above)}]
    # Patterns 0 to 1023 hold few ones and 1024 to 2047 few zeros.
    set sparse 0
    set dense 0
    for {set bit 0} {$bit < 1024} {incr bit} {
      set odds [lindex {0.001 0.003 0.01 0.03} [expr {$bit / 256}]]
      if {rand() < $odds} { set sparse [expr {$sparse | (1 << $bit)}] }
      if {rand() >= $odds} { set dense [expr {$dense | (1 << ($bit + 1024))}] }
    }
    set value [expr {($value & ~((1 << 2048) - 1)) | $sparse | $dense}]
    dict set leaf_values $key $value
  }
  dict get $leaf_values $key
}
set leaf_values [dict create]

proc evaluate {master pin inputs} {
  global mask
  array set v $inputs
  expr [dict get $::expressions $master $pin]
}

# PATCHED NETLIST
# Escaped names become the database's names, with brackets escaped.
proc db_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [string map {[ \\[ ] \\]} [string range $name 1 end]]
  }
  return $name
}

set text [read [set file [open $::env(ECO_NETLIST)]]]
close $file
set new_master [dict create]
set new_pins [dict create]
set new_driver [dict create]
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {![regexp {^(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name body]} continue
  set name [db_name $name]
  dict set new_master $name $master
  set pins {}
  foreach {-> bus connection} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    # A macro's bus pin takes a concatenation, most significant bit first.
    set connection [string trim $connection]
    if {[string index $connection 0] eq "\{"} {
      set items [split [string trim $connection "{} "] ","]
      set bits {}
      set index [llength $items]
      foreach item $items {
        lappend bits "$bus\[[incr index -1]\]" $item
      }
    } else {
      set bits [list $bus $connection]
    }
    foreach {pin net} $bits {
      set net [db_name [string trim $net]]
      if {$net eq ""} continue
      dict set pins $pin $net
      set mterm [[$db findMaster $master] findMTerm $pin]
      if {$mterm eq "NULL"} { error "eco: $master has no pin $pin" }
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set new_driver $net [list $name $pin]
      }
    }
  }
  dict set new_pins $name $pins
}
unset text
puts "eco netlist: [dict size $new_master] cells"

# SIGNATURES
proc new_signature {net} {
  global new_signatures new_driver new_master new_pins leaf_masters expressions
  if {[dict exists $new_signatures $net]} { return [dict get $new_signatures $net] }
  if {![dict exists $new_driver $net]} {
    set value [leaf_value port:$net]
  } else {
    lassign [dict get $new_driver $net] inst pin
    set master [dict get $new_master $inst]
    if {![dict exists $expressions $master $pin]} {
      set value [leaf_value $inst/$pin]
    } else {
      set inputs {}
      dict for {input input_net} [dict get $new_pins $inst] {
        if {$input eq $pin || ![string match "*\$v($input)*" [dict get $expressions $master $pin]]} continue
        lappend inputs $input [new_signature $input_net]
      }
      set value [evaluate $master $pin $inputs]
    }
  }
  dict set new_signatures $net $value
  return $value
}
set new_signatures [dict create]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc db_signature {net} {
  global db_signatures expressions pool
  if {[dict exists $db_signatures $net]} { return [dict get $db_signatures $net] }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {![llength $bterms]} { error "eco: net [$net getName] has no driver" }
    set value [leaf_value port:[[lindex $bterms 0] getName]]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {![dict exists $expressions $master $pin]} {
      set value [leaf_value [$inst getName]/$pin]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        set input [[$iterm getMTerm] getName]
        if {![string match "*\$v($input)*" [dict get $expressions $master $pin]]} continue
        lappend inputs $input [db_signature [$iterm getNet]]
      }
      set value [evaluate $master $pin $inputs]
    }
  }
  dict set db_signatures $net $value
  dict lappend pool $value $net
  return $value
}
set db_signatures [dict create]
set pool [dict create]

# CHANGED REGISTERS
# Every register of the two instances is compared on its data and reset pins.
set changed {}
set new_registers {}
dict for {name master} $new_master {
  set unit ""
  foreach prefix $units {
    if {[string match "$prefix.*" $name]} { set unit $prefix }
  }
  if {$unit eq "" || ![dict exists $leaf_masters $master]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend new_registers $name
    continue
  }
  dict for {pin net} [dict get $new_pins $name] {
    if {$pin in {CLK Q Q_N}} continue
    set old_net [[$inst findITerm $pin] getNet]
    if {[new_signature $net] != [db_signature $old_net]} {
      lappend changed [list $unit $name $pin]
    }
  }
}
puts "eco: [llength $changed] register pins changed, [llength $new_registers] new registers"
foreach entry $changed { puts "eco: changed [lindex $entry 1]/[lindex $entry 2]" }

# CONE COPY
# A net of the patched netlist whose signature some net of the old cones
# has is taken from there, the one driven nearest the instance. Only the
# rest of the cone is built.
proc unit_center {unit} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {![string match "$unit.*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc nearest_net {nets center} {
  lassign $center cx cy
  set best ""
  set best_distance ""
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq ""} {
      set distance 1e12
    } else {
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set added {}
set touched [dict create]
set realized [dict create]
set made [dict create]

# Cells a net costs to build, shared inputs counted again; a net whose
# complement the old cones have costs one inverter.
proc build_cost {net} {
  global costs new_driver new_master new_pins expressions
  if {[dict exists $costs $net]} { return [dict get $costs $net] }
  set cost 0
  if {![matched $net] && [dict exists $new_driver $net]} {
    lassign [dict get $new_driver $net] inst pin
    if {[dict exists $expressions [dict get $new_master $inst] $pin]} {
      set cost 1
      foreach input_net [cell_inputs $inst] {
        incr cost [build_cost $input_net]
      }
      if {[complemented $net]} { set cost [expr {min($cost, 1)}] }
    }
  }
  dict set costs $net $cost
  return $cost
}
set costs [dict create]

proc cell_inputs {inst} {
  set master [$::db findMaster [dict get $::new_master $inst]]
  set nets {}
  dict for {pin net} [dict get $::new_pins $inst] {
    if {[[$master findMTerm $pin] getIoType] ne "OUTPUT"} { lappend nets $net }
  }
  return $nets
}

proc matched {net} {
  set signature [new_signature $net]
  expr {$signature != 0 && $signature != $::mask && [dict exists $::pool $signature]}
}

proc complemented {net} {
  set signature [new_signature $net]
  expr {$signature != 0 && $signature != $::mask && [dict exists $::pool [expr {$signature ^ $::mask}]]}
}

proc realize {net center} {
  global realized made new_driver new_master new_pins pool mask block db added touched expressions
  if {[dict exists $realized $net]} { return [dict get $realized $net] }
  set signature [new_signature $net]
  if {[matched $net]} {
    set db_net [nearest_net [dict get $pool $signature] $center]
    dict set realized $net $db_net
    dict set touched $db_net 1
    return $db_net
  }
  if {[complemented $net] && [build_cost $net] == 1 && [dict exists $new_driver $net]} {
    lassign [dict get $new_driver $net] inst pin
    set inputs_cost 0
    foreach input_net [cell_inputs $inst] {
      incr inputs_cost [build_cost $input_net]
    }
    if {$inputs_cost > 0} {
      set source [nearest_net [dict get $pool [expr {$signature ^ $mask}]] $center]
      set index [llength $added]
      set cell [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_2] eco_cell_$index]
      lappend added $cell
      dict set ::cell_unit $cell $::current_unit
      set db_net [odb::dbNet_create $block eco_net_${index}_Y]
      [$cell findITerm A] connect $source
      [$cell findITerm Y] connect $db_net
      foreach touched_net [list $source $db_net] { dict set touched $touched_net 1 }
      dict set realized $net $db_net
      return $db_net
    }
  }
  if {![dict exists $new_driver $net]} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { error "eco: no port $net" }
    set db_net [$bterm getNet]
  } else {
    lassign [dict get $new_driver $net] inst pin
    set master [dict get $new_master $inst]
    if {![dict exists $expressions $master $pin]} {
      set leaf [$block findInst $inst]
      if {$leaf eq "NULL"} { error "eco: the cone reaches $inst, which the database lacks" }
      set db_net [[$leaf findITerm $pin] getNet]
    } else {
      make_cell $inst $center
      set db_net [dict get $realized $net]
      return $db_net
    }
  }
  dict set realized $net $db_net
  dict set touched $db_net 1
  return $db_net
}

proc make_cell {inst center} {
  global realized made new_master new_pins block db added touched
  if {[dict exists $made $inst]} return
  set master [$db findMaster [dict get $new_master $inst]]
  set index [llength $added]
  set cell [odb::dbInst_create $block $master eco_cell_$index]
  dict set made $inst $cell
  lappend added $cell
  dict set ::cell_unit $cell $::current_unit
  dict for {pin net} [dict get $new_pins $inst] {
    set iterm [$cell findITerm $pin]
    if {[$iterm isOutputSignal]} {
      set db_net [odb::dbNet_create $block eco_net_${index}_$pin]
      $iterm connect $db_net
      dict set realized $net $db_net
      dict set touched $db_net 1
    }
  }
  dict for {pin net} [dict get $new_pins $inst] {
    set iterm [$cell findITerm $pin]
    if {![$iterm isOutputSignal]} {
      $iterm connect [realize $net $center]
    }
  }
}

foreach unit $units {
  dict set centers $unit [unit_center $unit]
}

# NEW REGISTERS
# A new flop takes the scan twin, the clock leaf and scan enable of a flop
# of its instance, and follows that flop in its chain.
foreach name $new_registers {
  set unit [expr {[string match "u_enc.u_rc.*" $name] ? "u_enc.u_rc" : "u_dec.u_rc"}]
  set twin [$db findMaster [regsub {__} [dict get $new_master $name] {__s}]]
  if {$twin eq "NULL"} { error "eco: no scan twin for $name" }
  set neighbour ""
  foreach inst [$block getInsts] {
    if {![string match "$unit.*" [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    set q_net [[$inst findITerm Q] getNet]
    set next_scd ""
    foreach iterm [$q_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { set next_scd $iterm }
    }
    if {$next_scd ne ""} {
      set neighbour $inst
      break
    }
  }
  if {$neighbour eq ""} { error "eco: no chain neighbour for $name" }
  set flop [odb::dbInst_create $block $twin $name]
  lappend added $flop
  dict set made $name $flop
  dict set cell_unit $flop $unit
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$flop findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
  set q_net [odb::dbNet_create $block eco_net_[llength $added]_Q]
  [$flop findITerm Q] connect $q_net
  dict set realized [dict get $new_pins $name Q] $q_net
  $next_scd disconnect
  $next_scd connect $q_net
  [$flop findITerm SCD] connect [[$neighbour findITerm Q] getNet]
  foreach net [list $q_net [[$neighbour findITerm Q] getNet]] { dict set touched $net 1 }
  dict for {pin net} [dict get $new_pins $name] {
    if {$pin in {CLK Q}} continue
    lappend changed [list $unit $name $pin]
  }
  lassign [$neighbour getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  puts "eco: new flop $name after [$neighbour getName]"
}

set old_nets {}
set cell_unit [dict create]
foreach entry $changed {
  lassign $entry unit name pin
  set current_unit $unit
  set register [$block findInst $name]
  set iterm [$register findITerm $pin]
  set db_net [realize [dict get $new_pins $name $pin] [dict get $centers $unit]]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    if {$old_net eq $db_net} continue
    $iterm disconnect
    lappend old_nets $old_net
    dict set touched $old_net 1
  }
  $iterm connect $db_net
  dict set touched $db_net 1
}

# SWEEP
# Gates whose outputs lost every load go, and so on up their cones.
set removed 0
proc sweep {net} {
  global removed touched expressions
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return
    }
  }
  if {$driver eq ""} {
    dict unset touched $net
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $expressions $master [[$driver getMTerm] getName]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach other [$pin_net getITerms] {
        if {[$other getInst] ne $inst} return
      }
    } else {
      lappend inputs $pin_net
    }
  }
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm isOutputSignal]} {
      dict unset touched $pin_net
      $iterm disconnect
      odb::dbNet_destroy $pin_net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach input $inputs {
    dict set touched $input 1
    sweep $input
  }
}
foreach net $old_nets {
  sweep $net
}
# CHECK
# The copied cones are simulated again on new patterns, against the
# patched netlist.
expr {srand(67890)}
set fill_value [random_word]
set leaf_values [dict create]
set new_signatures [dict create]
set db_signatures [dict create]
set pool [dict create]
set differing 0
foreach entry $changed {
  lassign $entry unit name pin
  set db_net [[[$block findInst $name] findITerm $pin] getNet]
  if {[new_signature [dict get $new_pins $name $pin]] != [db_signature $db_net]} {
    puts "eco: $name/$pin differs from the patched netlist"
    incr differing
  }
}
if {$differing} { error "eco: $differing register pins differ from the patched netlist" }

global_connect
puts "eco: [llength $added] cells added, $removed cells removed"

# SIZING
# Synthesis leaves drive strength to the layout's repair, which this ECO
# does not run, so every new gate takes its x2 variant where there is one.
foreach cell $added {
  set master [[$cell getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__\w+)_([01])$} $master -> base size]} continue
  set stronger [$db findMaster ${base}_2]
  if {$stronger ne "NULL"} { $cell swapMaster $stronger }
}

# PLACEMENT
# New cells are drawn to the centre of what they connect to, new cells
# included, then pulled into the nearest cleared row and legalized with every
# other cell locked.
proc connected_center {cell} {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $cell || [$inst getPlacementStatus] eq "NONE"} continue
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return "" }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc into_strip {x y} {
  set best ""
  foreach strip $::strips {
    lassign $strip lx ly ux uy
    set sx [expr {min(max($x, $lx), $ux - 5000)}]
    set distance [expr {abs($sx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $sx $ly] }
  }
  lrange $best 1 2
}

set new_cells [dict create]
foreach cell $added {
  dict set new_cells $cell 1
  $cell setLocation {*}[dict get $centers [dict get $cell_unit $cell]]
  $cell setPlacementStatus PLACED
}
for {set round 0} {$round < 20} {incr round} {
  foreach cell $added {
    set center [connected_center $cell]
    if {$center ne ""} { $cell setLocation {*}$center }
  }
}
foreach cell $added {
  $cell setLocation {*}[into_strip {*}[$cell getLocation]]
}

# Cells that will drive a long net or three loads or more take their x4
# variant before they are legalized.
set upsized 0
foreach cell $added {
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$span < 40 && [llength [$net getITerms]] < 4} continue
    if {![regexp {^(sky130_fd_sc_hd__\w+)_[0-9]+$} [[$cell getMaster] getName] -> base]} continue
    set stronger [$db findMaster ${base}_4]
    if {$stronger ne "NULL"} {
      $cell swapMaster $stronger
      incr upsized
    }
  }
}
puts "eco: $upsized cells sized to x4"

set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells $inst]} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement

foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched $net 1 }
  }
}

set rows {}
foreach cell $added {
  lassign [$cell getLocation] x y
  lappend rows [format "%.2f" [expr {$y / double($dbu)}]]
}
puts "eco: new cells in rows at y [lsort -unique -real $rows] um"

# ROUTING
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
dict for {net flag} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt
puts "eco: [dict size $touched] nets rerouted"

detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt
check_antennas -report_file $::env(ECO_REPORTS)/antennas.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "eco: [expr {[llength [$block getInsts]] - $start_insts}] instances more than the start, fill included"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# HAND-OFF
file mkdir $::env(ECO_OUT)
write_db $::env(ECO_OUT)/fbc.odb
write_def $::env(ECO_OUT)/fbc.def
write_verilog $::env(ECO_OUT)/fbc.v
write_verilog -include_pwr_gnd $::env(ECO_OUT)/fbc_power.v
