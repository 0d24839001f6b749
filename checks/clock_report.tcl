proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set_thread_count [setting CHECK_THREADS 4]

# INSERTION TARGETS
# The targets come from checks/checks.mk and have no default here, so a run
# without them fails instead of passing unjudged.
set insertion_targets {}
foreach name {CLOCK_INSERTION_MEAN_MAX CLOCK_INSERTION_SPREAD_MAX} {
  set value [setting $name ""]
  if {![string is double -strict $value]} {
    puts "CLOCK REPORT FAIL: $name is not set to a number (\"$value\")"
    exit 1
  }
  lappend insertion_targets $value
}
lassign $insertion_targets insertion_mean_max insertion_spread_max

# LIBRARIES
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set kit [setting PDK_ROOT /opt/pdk]/sky130A/libs.ref
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
read_lef $flow_home/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $flow_home/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
  read_lef $kit/sky130_sram_macros/lef/$master.lef
}
# The SRAMs have a typical view only, which stands in at every corner
set corner_libs {
  slow sky130_fd_sc_hd__ss_100C_1v60.lib
  typical sky130_fd_sc_hd__tt_025C_1v80.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
define_corners {*}[dict keys $corner_libs]
dict for {corner lib} $corner_libs {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/$lib
  foreach master $sram_masters {
    read_liberty -corner $corner $kit/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
  }
}

# LAYOUT
set final_dir [setting FINAL_DIR build/final]
set def_file $final_dir/fbc.def
if {![file exists $def_file]} {
  puts "CLOCK REPORT FAIL: no final layout $def_file"
  exit 1
}
read_def $def_file

# CONSTRAINTS
# Every set_max_transition is recorded on its way in, so that a clock-path
# limit can be applied to the tree below.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    lappend ::clock_slew_limits [list [lindex $words 0] [lrange $words 1 end]]
  }
  sdc_set_max_transition {*}$args
}
# One session for each mode, since case analysis decides which pins carry a
# clock and how far it passes the gates.
set mode [setting CLOCK_REPORT_MODE func]
set sdc_file [setting CLOCK_REPORT_SDC constraints/fbc_$mode.sdc]
read_sdc $sdc_file
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# PARASITICS
# The flow writes one SPEF a corner next to the final layout. One older than
# the layout is not used; the routed wires are then extracted with the
# platform's rules, the same at every corner, once for all modes.
set work_dir [setting CLOCK_REPORT_DIR build/clock]
set extracted ""
set parasitics {}
dict for {corner lib} $corner_libs {
  set spef $final_dir/fbc_$corner.spef
  if {[file exists $spef] && [file mtime $spef] >= [file mtime $def_file]} {
    read_spef -corner $corner $spef
    dict set parasitics $corner "extracted ($spef)"
    continue
  }
  if {$extracted eq ""} {
    file mkdir $work_dir
    set extracted $work_dir/fbc.spef
    if {![file exists $extracted] || [file mtime $extracted] < [file mtime $def_file]} {
      extract_parasitics -ext_model_file $flow_home/platforms/sky130hd/rcx_patterns.rules
      write_spef $extracted
    }
  }
  read_spef -corner $corner $extracted
  dict set parasitics $corner "extracted here ($extracted)"
}

# CLOCK TREE PINS
# Pins are sorted by the cell they sit on: edge-triggered registers, macros,
# buffers and inverters, other cells that pass the clock on (clock gates),
# and cells without an output (antenna diodes).
proc kind_of {pin registers} {
  set cell [get_lib_cells -of_objects [$pin instance]]
  if {[get_property $cell is_memory]} { return macro }
  if {[dict exists $registers [get_full_name $pin]]} { return register }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { return buffer }
  if {![llength [get_lib_pins -quiet -of_objects $cell -filter "direction == output"]]} { return diode }
  return gate
}

set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set tree_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  lappend tree_pins [list $pin [kind_of $pin $registers] $clocks]
}

# LATENCY
# The insertion delay of a sink is the midpoint of its early and late arrival
# of the rising clock edge, which takes out the constraints' OCV derates.
proc rise_latency {pin scene_name} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \^\S+ (\S+) \^ \(clock} [$path tag] -> scene clock]} continue
      if {$scene ne $scene_name} continue
      dict lappend found $clock [expr {[$path arrival] * 1e9}]
    }
    $paths finish
  }
  return [dict map {clock times} $found {
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
  }]
}

proc pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set slew [$vertex slew_scenes_string $edge [list $scene] max 0 6]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc format_ns {value} {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

proc statistics {values} {
  set count [llength $values]
  if {$count == 0} { return {0 - - - -} }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $count $low [expr {[tcl::mathop::+ {*}$values] / $count}] $high [expr {$high - $low}]
}

# LIMITS
set clock_names [lmap clock [all_clocks] { get_name $clock }]
set limit_of {}
foreach limit $clock_slew_limits {
  lassign $limit value objects
  set named {}
  foreach object [concat {*}$objects] {
    if {[catch {get_name $object} pattern]} { set pattern $object }
    lappend named {*}[lmap clock [get_clocks -quiet $pattern] { get_name $clock }]
  }
  if {![llength $named]} { set named $clock_names }
  foreach name $named {
    if {![dict exists $limit_of $name] || $value < [dict get $limit_of $name]} {
      dict set limit_of $name $value
    }
  }
}
if {[dict size $limit_of]} {
  puts "clock-path slew limit: [join [lmap {name value} $limit_of { format "%s %.3f ns" $name $value }] {, }]"
} else {
  puts "clock-path slew limit: none in $sdc_file (no set_max_transition -clock_path)"
}
puts "mode $mode: $sdc_file"

# REPORT
set over 0
set missing 0
set pin_slews {}
set summaries {}
set insertion {}
foreach corner [dict keys $corner_libs] {
  set scene [sta::find_scene $corner]
  puts ""
  puts "MODE $mode CORNER $corner: [dict get $corner_libs $corner], parasitics [dict get $parasitics $corner]"
  set corner_over 0
  set latency {}
  set slews {}
  set worst {}
  foreach item $tree_pins {
    lassign $item pin kind clocks
    set slew [pin_slew $pin $scene]
    dict lappend pin_slews [get_full_name $pin] [format %.3f $slew]
    foreach clock $clocks {
      dict lappend slews $clock,$kind $slew
      if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slew [get_full_name $pin] $kind]
      }
      if {[dict exists $limit_of $clock] && $slew > [dict get $limit_of $clock]} {
        if {$corner_over < 20} {
          puts [format "  slew over limit: %s %s (%s) %.3f ns > %.3f ns" $clock [get_full_name $pin] $kind $slew [dict get $limit_of $clock]]
        }
        incr corner_over
      }
    }
    if {$kind in {register macro}} {
      dict for {clock time} [rise_latency $pin $corner] {
        dict lappend latency $clock,$kind $time
      }
    }
  }

  if {$corner_over} {
    puts "  $corner_over clock pin slews over the limit at $corner, all in the table below"
  }
  incr over $corner_over
  set summary "SUMMARY $mode $corner:"
  foreach clock $clock_names {
    puts "  clock $clock"
    puts [format "    %-10s %6s %8s %8s %8s %8s" sinks count min mean max spread]
    foreach kind {register macro} {
      set values [expr {[dict exists $latency $clock,$kind] ? [dict get $latency $clock,$kind] : {}}]
      set figures($kind) [statistics $values]
      puts [format "    %-10s %6s %8s %8s %8s %8s" $kind {*}[lmap value $figures($kind) { format_ns $value }]]
      dict lappend latency $clock,all {*}$values
    }
    set figures(all) [statistics [expr {[dict exists $latency $clock,all] ? [dict get $latency $clock,all] : {}}]]
    puts "    skew [format_ns [lindex $figures(register) 4]] ns at the registers,\
      [format_ns [lindex $figures(all) 4]] ns with the macros"
    puts [format "    %-10s %6s %8s" "tree pins" count "max slew"]
    foreach kind {buffer gate register macro diode} {
      if {[dict exists $slews $clock,$kind]} {
        set values [dict get $slews $clock,$kind]
        puts [format "    %-10s %6d %8.3f" $kind [llength $values] [tcl::mathfunc::max {*}$values]]
      }
    }
    if {![dict exists $worst $clock] || [lindex $figures(register) 0] == 0} {
      puts "    no clock tree reaches a register"
      append summary " $clock has no tree;"
      incr missing
      continue
    }
    lassign [dict get $worst $clock] slew name kind
    puts [format "    worst slew %.3f ns at %s (%s)" $slew $name $kind]
    lassign $figures(register) count low mean high spread
    if {$mode eq "func" && $corner eq "slow" && $clock eq "clk"} {
      set insertion [list $mean $spread]
    }
    lassign $figures(macro) macro_count macro_low macro_mean macro_high
    append summary " $clock insertion [format_ns $mean] ns ([format_ns $low] to [format_ns $high]),\
      skew [format_ns $spread] ns,"
    if {$macro_count} {
      append summary " macros [format_ns $macro_low] to [format_ns $macro_high] ns,"
    }
    append summary " slew max [format %.3f $slew] ns;"
  }
  lappend summaries $summary
}

# Every tree pin with its slew at each corner
file mkdir $work_dir
set table_file $work_dir/clock_pin_slews_$mode.txt
set table [open $table_file w]
puts $table [format "%-10s %-9s %8s %8s %8s  %s" clock kind {*}[dict keys $corner_libs] pin]
foreach item $tree_pins {
  lassign $item pin kind clocks
  set name [get_full_name $pin]
  puts $table [format "%-10s %-9s %8s %8s %8s  %s" [join $clocks ,] $kind {*}[dict get $pin_slews $name] $name]
}
close $table
puts ""
puts "slew at each of [llength $tree_pins] clock tree pins in mode $mode: $table_file"
foreach summary $summaries {
  puts $summary
}

# TARGETS
# A missed target is printed with its key and does not end the report with
# an error: checks/clock_target.py judges the misses against the open items.
# A report that cannot judge a target fails here.
proc target {key text met} {
  puts "CLOCK REPORT TARGET $key: $text, [expr {$met ? "PASS" : "MISSED"}]"
  if {!$met} { incr ::missed }
}
set missed 0
set faults {}
if {![dict size $limit_of]} {
  lappend faults "no clock-path slew limit to judge"
} else {
  set worst_slew [tcl::mathfunc::max 0.0 {*}[concat {*}[dict values $pin_slews]]]
  target slew-$mode [format "%d clock pin slews over the clock-path limit at any corner, worst %.3f ns" $over $worst_slew] \
    [expr {$over == 0}]
}
if {$missing} {
  lappend faults "$missing clocks without a tree"
}
if {$mode eq "func"} {
  if {![llength $insertion]} {
    lappend faults "clk insertion at slow has no figure"
  } else {
    lassign $insertion mean spread
    target insertion-mean [format "clk mean insertion %.3f ns at slow, at most %.3f ns" $mean $insertion_mean_max] \
      [expr {$mean <= $insertion_mean_max}]
    target insertion-spread [format "clk insertion spread %.3f ns at slow, at most %.3f ns" $spread $insertion_spread_max] \
      [expr {$spread <= $insertion_spread_max}]
  }
}

if {[llength $faults]} {
  puts "CLOCK REPORT FAIL ($mode): [join $faults {, }]"
  exit 1
}
puts "CLOCK REPORT DONE ($mode): $missed targets missed"
