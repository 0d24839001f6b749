source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(2.72 * $dbu)}]

# The rate-control instances have ECO rows and may take new flops. The
# register file changes only in the read data of ID, and its new cells go
# into the gaps around the registers that they feed.
set row_units {u_enc.u_rc u_dec.u_rc}
set gap_units {u_regs}
set units [concat $row_units $gap_units]

proc is_fill {inst} {
  expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}
}

# EXTRACTION
# The layout is extracted with the kit's rules at each corner, so that the
# cone copy can take the earliest of equal nets. Nets that a repair makes
# later keep the placement estimate until they are routed.
proc extract_corners {} {
  estimate_parasitics -placement
  foreach {corner rules} {slow max fast min} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(ECO_REPORTS)/$corner.spef
    read_spef -corner $corner $::env(ECO_REPORTS)/$corner.spef
  }
}

extract_corners

set start_cells 0
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  incr start_cells
  dict set start_places [$inst getName] [$inst getLocation]
}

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

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[dict exists $::leaf_masters $master] && [$inst findITerm Q] ne "NULL"}
}

# Signatures are words of random patterns, one bit a pattern. In half of the
# patterns every bus bit from a random index up, and at index 0 every single
# bit, takes one fill value, so that compares against small constants and
# between near values are also met. Signatures only propose pairs of nets,
# and the solver below decides.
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
if {[regexp -line {^\s*assign\s} $text]} { error "eco: the patched netlist has assign statements, which the cone copy does not follow" }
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

# PROOFS
# Two nets count as equal only when the solver finds no value of the
# registers, macro outputs and ports under their cones on which they differ.
# Each gate goes into the clauses as its whole truth table. Once a net of
# the patched netlist is proved equal to a net of the database, its cone is
# taken from the database in later proofs.
set proof_dir [file normalize $::env(ECO_REPORTS)/proofs]
file delete -force $proof_dir
file mkdir $proof_dir
set truth_tables [dict create]
set merged [dict create]
set proofs 0
set proof_seconds 0.0

proc truth_table {master pin} {
  global truth_tables
  if {[dict exists $truth_tables $master/$pin]} { return [dict get $truth_tables $master/$pin] }
  set function [dict get $::functions $master $pin]
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  set rows [expr {1 << [llength $inputs]}]
  set mask [expr {(1 << $rows) - 1}]
  array set v {}
  set index 0
  foreach input $inputs {
    set word 0
    for {set row 0} {$row < $rows} {incr row} {
      if {($row >> $index) & 1} { set word [expr {$word | (1 << $row)}] }
    }
    set v($input) $word
    incr index
  }
  set table [list $inputs [expr [dict get $::expressions $master $pin]]]
  dict set truth_tables $master/$pin $table
  return $table
}

proc cnf_reset {use_merges} {
  set ::cnf_keys [dict create]
  set ::cnf_count 0
  set ::cnf_clauses {}
  set ::cnf_merges $use_merges
}

proc cnf_fresh {key} {
  set variable [incr ::cnf_count]
  dict set ::cnf_keys $key $variable
  return $variable
}

proc cnf_leaf {key} {
  if {[dict exists $::cnf_keys $key]} { return [dict get $::cnf_keys $key] }
  cnf_fresh $key
}

proc cnf_gate {output literals table} {
  set count [llength $literals]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set clause {}
    set index 0
    foreach literal $literals {
      lappend clause [expr {($row >> $index) & 1 ? -$literal : $literal}]
      incr index
    }
    lappend clause [expr {($table >> $row) & 1 ? $output : -$output}]
    lappend ::cnf_clauses $clause
  }
}

proc cnf_new_net {net} {
  global new_driver new_master new_pins expressions
  if {$::cnf_merges && [dict exists $::merged $net]} {
    lassign [dict get $::merged $net] db_net inverted
    set literal [cnf_db_net $db_net]
    return [expr {$inverted ? -$literal : $literal}]
  }
  if {[dict exists $::cnf_keys new:$net]} { return [dict get $::cnf_keys new:$net] }
  if {![dict exists $new_driver $net]} { return [cnf_leaf port:$net] }
  lassign [dict get $new_driver $net] inst pin
  set master [dict get $new_master $inst]
  if {![dict exists $expressions $master $pin]} { return [cnf_leaf leaf:$inst/$pin] }
  set variable [cnf_fresh new:$net]
  lassign [truth_table $master $pin] inputs table
  set literals {}
  foreach input $inputs {
    if {![dict exists $new_pins $inst $input]} { error "eco: $inst/$input is not connected" }
    lappend literals [cnf_new_net [dict get $new_pins $inst $input]]
  }
  cnf_gate $variable $literals $table
  return $variable
}

proc cnf_db_net {net} {
  if {[dict exists $::cnf_keys db:$net]} { return [dict get $::cnf_keys db:$net] }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {![llength $bterms]} { error "eco: net [$net getName] has no driver" }
    return [cnf_leaf port:[[lindex $bterms 0] getName]]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set pin [[$driver getMTerm] getName]
  if {![dict exists $::expressions $master $pin]} { return [cnf_leaf leaf:[$inst getName]/$pin] }
  set variable [cnf_fresh db:$net]
  lassign [truth_table $master $pin] inputs table
  set literals {}
  foreach input $inputs {
    set input_net [[$inst findITerm $input] getNet]
    if {$input_net eq "NULL"} { error "eco: [$inst getName]/$input is not connected" }
    lappend literals [cnf_db_net $input_net]
  }
  cnf_gate $variable $literals $table
  return $variable
}

# The solver is asked for an input on which the two literals differ, and
# only the answer UNSATISFIABLE counts as a proof.
proc cnf_equal {first second} {
  set difference [cnf_fresh difference[incr ::proofs]]
  lappend ::cnf_clauses [list -$difference $first $second] [list -$difference -$first -$second] \
    [list $difference -$first $second] [list $difference $first -$second] [list $difference]
  set path $::proof_dir/proof.cnf
  set file [open $path w]
  puts $file "p cnf $::cnf_count [llength $::cnf_clauses]"
  foreach clause $::cnf_clauses {
    puts $file "$clause 0"
  }
  close $file
  set start [clock milliseconds]
  catch {exec z3 -dimacs -T:120 $path} answer
  set ::proof_seconds [expr {$::proof_seconds + ([clock milliseconds] - $start) / 1000.0}]
  expr {[regexp -line {^s UNSATISFIABLE$} $answer]}
}

proc proved_equal {net db_net inverted} {
  cnf_reset 1
  set literal [cnf_db_net $db_net]
  cnf_equal [cnf_new_net $net] [expr {$inverted ? -$literal : $literal}]
}

# CHANGED REGISTERS
# Every register pin of the two instances is compared. A pin whose
# signatures differ has changed, and one whose signatures agree is kept
# only if the solver proves it.
set changed {}
set new_registers {}
set unproved 0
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
    } elseif {[proved_equal $net $old_net 0]} {
      dict set merged $net [list $old_net 0]
    } else {
      lappend changed [list $unit $name $pin]
      incr unproved
    }
  }
}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $new_master [$inst getName]]} continue
  foreach prefix $units {
    if {[string match "$prefix.*" [$inst getName]]} { error "eco: the patched netlist lacks [$inst getName], and the script removes no register" }
  }
}
puts "eco: [llength $changed] register pins changed ($unproved with equal signatures but no proof), [llength $new_registers] new registers"
foreach entry $changed { puts "eco: changed [lindex $entry 1]/[lindex $entry 2]" }

# CONE COPY
# A net of the patched netlist is taken from the database where a net with
# its signature, or the complement's, is proved equal to it, the best ranked
# first. Only the rest of the cone is built.
proc unit_center {unit} {
  set xs {}
  set ys {}
  set right {}
  set top {}
  foreach inst [$::block getInsts] {
    if {![string match "$unit.*" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend right [[$inst getBBox] xMax]
    lappend top [[$inst getBBox] yMax]
  }
  dict set ::areas $unit [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$right] [tcl::mathfunc::max {*}$top]]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Candidates are ranked by their late arrival at the slow corner, with
# 10 ps for each micron that their driver lies from the register that the
# cone feeds. The net that fed that register pin before comes first, since
# its wire already ends there, unless a buffer or delay cell drives it: the
# base's hold repair sized those for the old path, so such a net ranks
# 0.5 ns late and the same signal ahead of the cell usually wins. Nets whose
# slew is already near the limit come last.
proc by_arrival {nets center} {
  lassign $center cx cy
  set ranked {}
  foreach net $nets {
    set driver [net_driver $net]
    set delayed [expr {$driver ne "" && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_[0-9]+$} [[[$driver getInst] getMaster] getName]]}]
    if {[dict exists $::register_nets $net] && !$delayed} {
      set cost -1e6
    } elseif {$driver eq ""} {
      set cost 1e6
    } else {
      lassign [[$driver getInst] getLocation] x y
      set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      set arrival [expr {[llength $pin] ? [get_property $pin arrival_max] : 0.0}]
      if {$arrival eq "" || ![string is double $arrival]} { set arrival 0.0 }
      set cost [expr {$arrival + 0.01 * (abs($x - $cx) + abs($y - $cy)) / $::dbu + ($delayed ? 0.5 : 0.0)}]
      foreach iterm [$net getITerms] {
        set load [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $load] && [get_property $load slew_max] > 0.75} {
          set cost [expr {$cost + 1000}]
          break
        }
      }
    }
    lappend ranked [list $cost $net]
  }
  lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }
}

# Up to four candidates are tried for each net. A proof holds for both
# instances, but each instance takes the candidate that suits it.
proc proved_match {net center inverted} {
  global pool mask merged chosen
  set key [list $::current_unit $net $inverted]
  if {[dict exists $chosen $key]} { return [dict get $chosen $key] }
  set signature [new_signature $net]
  if {$inverted} { set signature [expr {$signature ^ $mask}] }
  if {$signature == 0 || $signature == $mask || ![dict exists $pool $signature]} { return "" }
  foreach db_net [lrange [by_arrival [dict get $pool $signature] $center] 0 3] {
    if {[dict exists $merged $net] && [dict get $merged $net] eq [list $db_net $inverted]} {
      dict set chosen $key $db_net
      return $db_net
    }
    if {[proved_equal $net $db_net $inverted]} {
      if {![dict exists $merged $net]} { dict set merged $net [list $db_net $inverted] }
      dict set chosen $key $db_net
      return $db_net
    }
    incr ::rejected
    puts "eco: [$db_net getName] has the signature of $net but is not equal to it"
  }
  return ""
}
set rejected 0
set chosen [dict create]
set register_nets [dict create]

proc cell_inputs {inst} {
  set master [$::db findMaster [dict get $::new_master $inst]]
  set nets {}
  dict for {pin net} [dict get $::new_pins $inst] {
    if {[[$master findMTerm $pin] getIoType] ne "OUTPUT"} { lappend nets $net }
  }
  return $nets
}

proc signature_known {net} {
  set signature [new_signature $net]
  expr {[dict exists $::pool $signature] || [dict exists $::pool [expr {$signature ^ $::mask}]]}
}

set added {}
set touched [dict create]
set realized [dict create]
set made [dict create]
set cell_unit [dict create]

proc realize {net center} {
  global realized new_driver new_master block db added touched expressions
  if {[dict exists $realized $::current_unit $net]} { return [dict get $realized $::current_unit $net] }
  set db_net [proved_match $net $center 0]
  if {$db_net ne ""} {
    dict set realized $::current_unit $net $db_net
    dict set touched $db_net 1
    return $db_net
  }

  # An inverter on a proved complement serves where the gate itself would
  # need more cells than itself.
  if {[dict exists $new_driver $net]} {
    lassign [dict get $new_driver $net] inst pin
    if {[dict exists $expressions [dict get $new_master $inst] $pin]} {
      set unknown_inputs 0
      foreach input_net [cell_inputs $inst] {
        if {![signature_known $input_net] && [dict exists $new_driver $input_net]} { incr unknown_inputs }
      }
      if {$unknown_inputs} {
        set source [proved_match $net $center 1]
        if {$source ne ""} {
          set index [llength $added]
          set cell [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_2] eco_cell_$index]
          lappend added $cell
          dict set ::cell_unit $cell $::current_unit
          set db_net [odb::dbNet_create $block eco_net_${index}_Y]
          [$cell findITerm A] connect $source
          [$cell findITerm Y] connect $db_net
          foreach touched_net [list $source $db_net] { dict set touched $touched_net 1 }
          dict set realized $::current_unit $net $db_net
          return $db_net
        }
      }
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
      return [dict get $realized $::current_unit $net]
    }
  }
  dict set realized $::current_unit $net $db_net
  dict set touched $db_net 1
  return $db_net
}

proc make_cell {inst center} {
  global realized made new_master new_pins block db added touched
  if {[dict exists $made $::current_unit $inst]} return
  set master [$db findMaster [dict get $new_master $inst]]
  set index [llength $added]
  set cell [odb::dbInst_create $block $master eco_cell_$index]
  dict set made $::current_unit $inst $cell
  lappend added $cell
  dict set ::cell_unit $cell $::current_unit
  dict for {pin net} [dict get $new_pins $inst] {
    set iterm [$cell findITerm $pin]
    if {[$iterm isOutputSignal]} {
      set db_net [odb::dbNet_create $block eco_net_${index}_$pin]
      $iterm connect $db_net
      dict set realized $::current_unit $net $db_net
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

# Only the registers keep the instance's name, so they give its box.
set areas [dict create]
foreach unit $row_units {
  dict set centers $unit [unit_center $unit]
}

# An instance without ECO rows takes the box of its changed registers and
# of the logic that fed them, widened by 25 um on each side and kept inside
# the core. The new logic reads nets of that old cone, whose drivers can be
# far from the register, and repair buffers must be able to sit beside them.
# One without changed registers leaves the list.
proc old_cone {net} {
  set cells [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[dict exists $cells $inst] || ![dict exists $::expressions [[$inst getMaster] getName] [[$driver getMTerm] getName]]} continue
    dict set cells $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
  }
  dict keys $cells
}

set gap_margin [expr {round(25.0 * $dbu)}]
set core [$block getCoreArea]
foreach unit $gap_units {
  set xs {}
  set ys {}
  foreach entry $changed {
    lassign $entry entry_unit name pin
    if {$entry_unit ne $unit} continue
    set register [$block findInst $name]
    foreach inst [concat [list $register] [old_cone [[$register findITerm $pin] getNet]]] {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    set units [lsearch -all -inline -not -exact $units $unit]
    continue
  }
  set lx [expr {max([tcl::mathfunc::min {*}$xs] - $gap_margin, [$core xMin])}]
  set ly [expr {max([tcl::mathfunc::min {*}$ys] - $gap_margin, [$core yMin])}]
  set ux [expr {min([tcl::mathfunc::max {*}$xs] + $gap_margin, [$core xMax])}]
  set uy [expr {min([tcl::mathfunc::max {*}$ys] + $gap_margin, [$core yMax])}]
  dict set areas $unit [list $lx $ly $ux $uy]
  dict set centers $unit [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]]
}

# NEW REGISTERS
# A new flop takes its scan twin. Its clock leaf and its place in a scan
# chain are chosen once it is placed.
set new_flops {}
foreach name $new_registers {
  set unit ""
  foreach prefix $row_units {
    if {[string match "$prefix.*" $name]} { set unit $prefix }
  }
  if {$unit eq ""} { error "eco: new register $name lies outside the rate-control instances" }
  set twin [$db findMaster [regsub {__} [dict get $new_master $name] {__s}]]
  if {$twin eq "NULL"} { error "eco: no scan twin for $name" }
  set flop [odb::dbInst_create $block $twin $name]
  lappend added $flop
  lappend new_flops $flop
  dict set made $unit $name $flop
  dict set cell_unit $flop $unit
  set q_net [odb::dbNet_create $block eco_net_[llength $added]_Q]
  [$flop findITerm Q] connect $q_net
  dict set realized $unit [dict get $new_pins $name Q] $q_net
  dict set touched $q_net 1
  dict for {pin net} [dict get $new_pins $name] {
    if {$pin in {CLK Q}} continue
    lappend changed [list $unit $name $pin]
  }
  puts "eco: new flop $name ([$twin getName])"
}

set register_nets [dict create]
foreach entry $changed {
  lassign $entry unit name pin
  set old_net [[[$block findInst $name] findITerm $pin] getNet]
  if {$old_net ne "NULL"} { dict set register_nets $old_net 1 }
}

set old_nets {}
foreach entry $changed {
  lassign $entry unit name pin
  set current_unit $unit
  set register [$block findInst $name]
  set iterm [$register findITerm $pin]
  set center [expr {[$register getPlacementStatus] eq "NONE" ? [dict get $centers $unit] : [$register getLocation]}]
  set db_net [realize [dict get $new_pins $name $pin] $center]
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
puts "eco: $rejected candidates with equal signatures refuted, $proofs proofs in [format %.1f $proof_seconds] s"

# SWEEP
# Gates whose outputs lost every load go, and so on up their cones.
set removed 0
set gone [dict create]
proc sweep {net} {
  global removed touched expressions gone
  if {[dict exists $gone $net] || [llength [$net getBTerms]]} return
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
    dict set gone $net 1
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
      dict set gone $pin_net 1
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
# Each changed pin is proved equal to its pin in the patched netlist, with
# both cones taken whole down to registers, macros and ports, so that no
# earlier proof is trusted.
set differing 0
foreach entry $changed {
  lassign $entry unit name pin
  set db_net [[[$block findInst $name] findITerm $pin] getNet]
  cnf_reset 0
  if {![cnf_equal [cnf_new_net [dict get $new_pins $name $pin]] [cnf_db_net $db_net]]} {
    puts "eco: $name/$pin is not proved equal to the patched netlist"
    incr differing
  }
}
if {$differing} { error "eco: $differing register pins are not proved equal to the patched netlist" }
puts "eco: [llength $changed] changed register pins proved equal to the patched netlist"


global_connect
puts "eco: [llength $added] cells added, $removed cells removed"

# ECO AREAS
# An instance's area spans its registers and its ECO rows, and new cells
# take the gaps there. Fill is taken out of these areas only.
set strip_unit [dict create]
foreach strip $strips {
  lassign $strip lx ly ux uy
  set best ""
  foreach unit $row_units {
    lassign [dict get $centers $unit] cx cy
    set distance [expr {abs(($lx + $ux) / 2 - $cx) + abs(($ly + $uy) / 2 - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $unit] }
  }
  set unit [lindex $best 1]
  lassign [dict get $areas $unit] alx aly aux auy
  dict set areas $unit [list [expr {min($alx, $lx)}] [expr {min($aly, $ly)}] [expr {max($aux, $ux)}] [expr {max($auy, $uy)}]]
  dict set strip_unit $strip $unit
}
foreach unit $units {
  if {$unit in $row_units && $unit ni [dict values $strip_unit]} { error "eco: $unit has no ECO rows" }
  lassign [lmap value [dict get $areas $unit] { expr {$value / double($dbu)} }] lx ly ux uy
  puts [format "eco: %s area x %.1f to %.1f, y %.2f to %.2f um" $unit $lx $ux $ly $uy]
}

proc in_area {inst unit} {
  lassign [$inst getLocation] x y
  lassign [dict get $::areas $unit] lx ly ux uy
  expr {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy}
}

set fill_removed 0
foreach inst [$block getInsts] {
  if {![is_fill $inst]} continue
  foreach unit $units {
    if {[in_area $inst $unit]} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "eco: $fill_removed fill cells taken out of the ECO areas"

# PLACEMENT
# New cells are drawn to the centre of what they drive and of the drivers
# of their inputs, new cells included, and kept inside their instance's
# area. A chain thus spreads between the old cone and the register that it
# feeds. Drawn to their loads alone, the comparators of the rate controls
# gathered at the new flops, up to 260 um from the weak base gates whose
# nets they read, and the repair buffered 80 such nets. The cells are
# legalized with every other cell locked.
proc load_center {cell} {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      set others [$net getITerms]
    } elseif {[set driver [net_driver $net]] ne ""} {
      set others [list $driver]
    } else {
      continue
    }
    foreach other $others {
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

proc into_area {cell x y} {
  lassign [dict get $::areas [dict get $::cell_unit $cell]] lx ly ux uy
  set width [[$cell getMaster] getWidth]
  list [expr {min(max($x, $lx), $ux - $width)}] [expr {min(max($y, $ly), $uy - $::row_height)}]
}

set start_set [dict create]
foreach inst [$block getInsts] {
  dict set start_set $inst 1
}
foreach cell $added {
  dict unset start_set $cell
}

# conb_1 beside some cells breaks the n-well rule npc.2. The padding lives in
# the legalizer's session only, so the ECO sets it again before each run.
set resized [dict create]
proc legalize {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set statuses {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_set $inst] || [dict exists $::resized $inst]} continue
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# A cell that the legalizer pushes out of a full area goes to the nearest
# point of its instance's ECO rows, and the rows are legalized again.
proc settle {cells} {
  foreach cell $cells {
    $cell setLocation {*}[into_area $cell {*}[$cell getLocation]]
  }
  legalize
  for {set round 0} {$round < 3} {incr round} {
    set outside {}
    foreach cell $cells {
      if {![in_area $cell [dict get $::cell_unit $cell]]} { lappend outside $cell }
    }
    if {![llength $outside]} return
    foreach cell $outside {
      lassign [$cell getLocation] x y
      set best ""
      dict for {strip unit} $::strip_unit {
        if {$unit ne [dict get $::cell_unit $cell]} continue
        lassign $strip lx ly ux uy
        set sx [expr {min(max($x, $lx), $ux - [[$cell getMaster] getWidth])}]
        set distance [expr {abs($sx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $sx $ly] }
      }
      $cell setLocation {*}[lrange $best 1 2]
    }
    legalize
  }
}

foreach cell $added {
  $cell setLocation {*}[dict get $centers [dict get $cell_unit $cell]]
  $cell setPlacementStatus PLACED
}
for {set round 0} {$round < 20} {incr round} {
  foreach cell $added {
    set center [load_center $cell]
    if {$center ne ""} { $cell setLocation {*}[into_area $cell {*}$center] }
  }
}
settle $added

# CLOCK AND SCAN OF THE NEW FLOPS
# A new flop joins the clock branch of its unit's registers: the net that
# the unit's clock gate, or the clock port, drives ahead of the tree's
# buffers. The leaves are the nets that this root reaches through buffers
# and an even number of inverters, and that clock registers. A new flop
# takes the nearest leaf whose sinks see a slew under nine tenths of the
# tree's aim at the slow corner, and goes into a scan chain just ahead of
# the nearest flop on such a leaf whose scan input another flop drives.
proc single_input {master} {
  if {![dict exists $::functions $master]} { return "" }
  set pins [dict get $::functions $master]
  if {[dict size $pins] != 1} { return "" }
  set function [string map {( "" ) "" " " ""} [lindex $pins 1]]
  if {$function eq "A"} { return buffer }
  if {$function eq "!A"} { return inverter }
  return ""
}

proc branch_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} { return $net }
    set inst [$driver getInst]
    if {[single_input [[$inst getMaster] getName]] eq ""} { return $net }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return $net }
    set net $input
  }
}

proc branch_leaves {root} {
  set leaves [dict create]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set kind [single_input [[$inst getMaster] getName]]
      if {$kind ne ""} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_register $inst]} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers && !$inverted} { dict set leaves $net 1 }
  }
  return $leaves
}

set unit_leaves [dict create]
set clock_leaves [dict create]
foreach unit $row_units {
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {![string match "$unit.*" [$inst getName]] || ![is_register $inst]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    dict set roots [branch_root [$clock_pin getNet]] 1
  }
  # The layout copies a large unit gate, so that a unit's registers can hang
  # on the branches of several copies of one gate, which pass the same edges.
  set gates [dict create]
  foreach root [dict keys $roots] {
    set root_driver [net_driver $root]
    set root_name [expr {$root_driver eq "" ? "the port" : [[$root_driver getInst] getName]}]
    dict set gates [regsub {_copy[0-9]+$} $root_name ""] 1
  }
  if {[dict size $gates] != 1} {
    error "eco: the registers of $unit hang on the branches of [dict size $gates] clock gates, not one"
  }
  set leaves [dict create]
  foreach root [dict keys $roots] {
    set leaves [dict merge $leaves [branch_leaves $root]]
  }
  dict set unit_leaves $unit $leaves
  set clock_leaves [dict merge $clock_leaves $leaves]
  puts "eco: $unit on [dict size $roots] branches of [lindex [dict keys $gates] 0] and its copies, [dict size $leaves] clock leaves"
}

proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin]} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  return $worst
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {abs($ix - $x) + abs($iy - $y)}
}

foreach flop $new_flops {
  lassign [$flop getLocation] x y

  set leaves {}
  dict for {net flag} [dict get $unit_leaves [dict get $cell_unit $flop]] {
    lappend leaves [list [distance [[net_driver $net] getInst] $x $y] $net]
  }
  set leaf ""
  foreach entry [lsort -integer -index 0 $leaves] {
    lassign $entry leaf_distance net
    if {[leaf_slew $net] < 0.9 * $::env(CTS_MAX_SLEW)} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} { error "eco: no clock leaf has room for [$flop getName]" }
  set sinks [expr {[llength [$leaf getITerms]] - 1}]
  puts [format "eco: %s clocked by %s (%s, %.1f um away), %d sinks and a slew of %.3f ns before" [$flop getName] [$leaf getName] \
    [[[net_driver $leaf] getInst] getName] [expr {$leaf_distance / double($dbu)}] $sinks [leaf_slew $leaf]]
  [$flop findITerm CLK] connect $leaf
  dict set touched $leaf 1

  set next ""
  foreach inst [$block getInsts] {
    if {![dict exists $start_set $inst] || [$inst findITerm SCD] eq "NULL"} continue
    if {![dict exists $clock_leaves [[$inst findITerm CLK] getNet]]} continue
    set chain_net [[$inst findITerm SCD] getNet]
    set driver [net_driver $chain_net]
    if {$driver eq "" || [[$driver getInst] findITerm SCD] eq "NULL"} continue
    if {$next eq "" || [distance $inst $x $y] < $next_distance} {
      set next $inst
      set next_distance [distance $inst $x $y]
    }
  }
  set scan_input [$next findITerm SCD]
  set chain_net [$scan_input getNet]
  set previous [[net_driver $chain_net] getInst]
  set q_net [[$flop findITerm Q] getNet]
  $scan_input disconnect
  $scan_input connect $q_net
  [$flop findITerm SCD] connect $chain_net
  [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
  foreach net [list $chain_net $q_net [[$next findITerm SCE] getNet]] { dict set touched $net 1 }
  puts "eco: [$flop getName] in the scan chain between [$previous getName] and [$next getName]"
}

# ROUTING
# The changed nets are routed again, and the layout is extracted again.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc new_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_set $inst] && ![is_fill $inst]} { lappend cells $inst }
  }
  return $cells
}

proc route_changes {} {
  foreach cell [new_cells] {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set ::touched $net 1 }
    }
  }
  global_route -start_incremental
  dict for {net flag} $::touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion.rpt
  detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt
  puts "eco: [dict size $::touched] nets routed again"
}

# The endpoints of the change are the changed register pins and the scan
# inputs that the new flops took or gave.
proc report_changes {} {
  set worst 1e9
  foreach pin $::eco_endpoints {
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    puts [format "eco: slack at %s, setup %.3f ns, hold %.3f ns" $pin $setup $hold]
    set worst [expr {min($worst, $setup, $hold)}]
  }
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set ::electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts "eco: $::electrical slew, capacitance and fanout violations"
  return $worst
}

set eco_endpoints {}
foreach entry $changed {
  lassign $entry unit name pin
  lappend eco_endpoints $name/$pin
}
foreach flop $new_flops {
  lappend eco_endpoints [$flop getName]/SCD
}
foreach net [dict keys $touched] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ni $new_flops} {
      lappend eco_endpoints [[$iterm getInst] getName]/SCD
    }
  }
}
set eco_endpoints [lsort -unique $eco_endpoints]

route_changes
extract_corners
report_changes


# SIZING AND BUFFERING
# Only the new cells and the nets that they drive or that new gates read may
# change. Every other cell and net is held while the repairs run, so that the
# reset, scan and clock nets that the new flops join stay as they are. The
# margins are small because the repairs see extracted wires, and the rest of
# the layout meets its limits with less than the flow's hold margin at
# places. A round is repeated, up to three in all, while an endpoint of the
# change misses or a limit is broken.
proc repair_changes {} {
  set eco_nets [dict create]
  foreach cell [new_cells] {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal] || ![is_register $cell]} { dict set eco_nets $net 1 }
    }
  }
  # The base's logic cells that drive a net which new gates read may take
  # another size: the new loads slow them, and paths of the base run through
  # them. They are legalized and routed again with the new cells.
  set sizable [dict create]
  foreach cell [new_cells] {
    if {[is_register $cell]} continue
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[dict exists $::start_set $inst] && ![is_register $inst] && ![$inst isDoNotTouch] &&
          [[$inst getMaster] getType] eq "CORE" && [single_input [[$inst getMaster] getName]] ne ""} {
        dict set sizable $inst [[$inst getMaster] getName]
      }
    }
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_set $inst] && ![$inst isDoNotTouch] && !($::env(ECO_RESIZE_READ) && [dict exists $sizable $inst])} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $eco_nets $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  # The repairs buffer with buffers only. A group of the spare mix holds two
  # inverters against five buffers, and the repair's inverter pairs of the
  # new freeze left the spare trial four inverters short.
  set_dont_use {sky130_fd_sc_hd__inv_* sky130_fd_sc_hd__clkinv_*}
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_last_gasp -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin 0.05 -skip_cell_moves -skip_last_gasp
  foreach object $held {
    $object setDoNotTouch 0
  }
  dict for {inst master} $sizable {
    if {[[$inst getMaster] getName] ne $master} {
      dict set ::resized $inst 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set ::touched $net 1 }
      }
      puts "eco: base cell [$inst getName] resized from $master to [[$inst getMaster] getName]"
    }
  }

  set cells [new_cells]
  assign_units $cells
  settle $cells
}

# Cells that the repairs added belong to the instance whose area holds
# them, or else to the nearest one.
proc assign_units {cells} {
  foreach cell $cells {
    if {[dict exists $::cell_unit $cell]} continue
    foreach unit $::units {
      if {[in_area $cell $unit]} {
        dict set ::cell_unit $cell $unit
        break
      }
    }
    if {[dict exists $::cell_unit $cell]} continue
    set best ""
    foreach unit $::units {
      lassign [dict get $::centers $unit] cx cy
      set gap [distance $cell $cx $cy]
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $unit] }
    }
    dict set ::cell_unit $cell [lindex $best 1]
  }
}

for {set round 1} {$round <= 3} {incr round} {
  puts "eco: repair round $round"
  repair_changes
  route_changes
  extract_corners
  set worst [report_changes]
  if {$worst >= 0 && !$electrical} break
}
check_placement

# Antenna diodes that routing added belong to the nearest instance too.
assign_units [new_cells]
set outside 0
foreach unit $units {
  set in_rows 0
  set in_gaps 0
  foreach cell [new_cells] {
    if {[dict get $cell_unit $cell] ne $unit} continue
    if {![in_area $cell $unit]} {
      puts "eco: [$cell getName] lies outside the area of $unit"
      incr outside
      continue
    }
    set in_strip 0
    dict for {strip strip_owner} $strip_unit {
      lassign $strip lx ly ux uy
      lassign [$cell getLocation] x y
      if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} { set in_strip 1 }
    }
    incr [expr {$in_strip ? "in_rows" : "in_gaps"}]
  }
  puts "eco: $unit has $in_rows new cells in its ECO rows and $in_gaps in gaps of its area"
}
if {$outside} { error "eco: $outside new cells lie outside their instance's area" }
if {$worst < 0} { error [format "eco: an endpoint of the change misses by %.3f ns" $worst] }
if {$electrical} { error "eco: $electrical slew, capacitance and fanout violations" }

# Slew on the clock leaves that took the new flops
foreach flop $new_flops {
  set leaf [[$flop findITerm CLK] getNet]
  set worst_slew 0.0
  foreach iterm [$leaf getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  set pin [get_pins "[$flop getName]/CLK"]
  puts [format "eco: %s clock pin slew %.3f ns, worst on %s %.3f ns, %d sinks" [$flop getName] \
    [get_property $pin slew_max] [$leaf getName] $worst_slew [expr {[llength [$leaf getITerms]] - 1}]]
}

# ANTENNAS
# Rerouted nets can break the antenna rules again. Bridges on the wires
# mend them without new cells.
set antenna_violations [check_antennas -report_file $::env(ECO_REPORTS)/antennas.rpt]
if {$antenna_violations} {
  repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
  detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt
  set antenna_violations [check_antennas -report_file $::env(ECO_REPORTS)/antennas.rpt]
}
puts "eco: $antenna_violations antenna violations"
if {$antenna_violations} { error "eco: $antenna_violations antenna violations" }

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set cells 0
foreach inst [$block getInsts] {
  if {![is_fill $inst]} { incr cells }
}
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $place} { incr moved }
}
# SPARE CELLS
source $::env(FLOW_SCRIPTS)/spare_check.tcl
check_spares "after the ECO"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && [$inst getLocation] ne [dict get $start_places $name]} {
    error "eco: spare cell $name moved"
  }
}
puts "eco: [llength [new_cells]] cells added in all ([llength $new_flops] flops, [expr {[llength [new_cells]] - [llength $added]}] by the repairs), $moved moved, $removed removed, $cells cells against $start_cells at the start"

# HAND-OFF
file mkdir $::env(ECO_OUT)
write_db $::env(ECO_OUT)/fbc.odb
write_abstract_lef -bloat_occupied_layers $::env(ECO_OUT)/fbc.lef
write_def $::env(ECO_OUT)/fbc.def
write_verilog $::env(ECO_OUT)/fbc.v
write_verilog -include_pwr_gnd $::env(ECO_OUT)/fbc_power.v
