# CLOCK TRUNK
# Each clock runs from its pin up the middle channel to a hub in the logic
# band, then west and east along the band with an inverter every pitch. Its
# loads are grouped by column and by row (south strip, band, north strip),
# and each group gets a tap whose net the tree builder takes as its root.

set ::trunk_pitch_um $::env(TRUNK_PITCH)
set ::trunk_inverter $::env(TRUNK_INVERTER)
set ::trunk_buffer $::env(TRUNK_BUFFER)
set ::trunk_cells 0
set ::trunk_segments {}
set ::trunk_column_nets {}
set ::trunk_touched {}
set ::branch_delays {}
set ::trunk_column_drivers {}

proc trunk_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "trunk: no master $name" }
  return $master
}

proc trunk_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$direction eq "in" && [$iterm isInputSignal]} { return $iterm }
    if {$direction eq "out" && [$iterm isOutputSignal]} { return $iterm }
  }
  error "trunk: [$inst getName] has no $direction pin"
}

proc trunk_lib_cell {inst} {
  lindex [get_lib_cells */[[$inst getMaster] getName]] 0
}

proc trunk_is_inverter {inst} {
  get_property [trunk_lib_cell $inst] is_inverter
}

# One cell of the trunk, centred on the point, its input on the net given.
proc trunk_cell {block prefix master_name point input_net} {
  set master [trunk_master $master_name]
  set name ${prefix}_$::trunk_cells
  incr ::trunk_cells
  set inst [odb::dbInst_create $block $master $name]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [trunk_pin $inst in] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [trunk_pin $inst out] connect $output_net
  return $inst
}

# A wire from one point to another: a driver at the start, then an inverter
# at every pitch along the path. Returns the net at the end and the number of
# inversions from the clock pin.
proc trunk_wire {block prefix input_net parity from to first_master {segments 0}} {
  set dbu [$block getDbUnitsPerMicron]
  set path [trunk_path $block $from $to]
  set length [trunk_length $path]
  if {!$segments} { set segments [trunk_segments $block $from $to] }
  set net $input_net
  for {set index 0} {$index < $segments} {incr index} {
    set point [trunk_along $path [expr {$length * $index / double($segments)}]]
    set master [expr {$index == 0 ? $first_master : $::trunk_inverter}]
    set inst [trunk_cell $block $prefix $master $point $net]
    if {[trunk_is_inverter $inst]} { incr parity }
    set net [[trunk_pin $inst out] getNet]
    lappend ::trunk_segments [list [$inst getName] [expr {$length / double($segments) / $dbu}]]
  }
  list $net $parity
}

# The path runs x first and then y. Where the y leg would cross a macro, it
# takes the nearest channel beside the macro instead, so that no repeater
# lands on a macro and is legalized far off.
proc trunk_path {block from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set gap [expr {$::env(TRUNK_CHANNEL_GAP) * [$block getDbUnitsPerMicron]}]
  set crossed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {$x1 > [$box xMin] - $gap && $x1 < [$box xMax] + $gap &&
        max($y0, $y1) > [$box yMin] && min($y0, $y1) < [$box yMax]} {
      lappend crossed $box
    }
  }
  if {![llength $crossed]} { return [list $from [list $x1 $y0] $to] }
  set box [lindex $crossed 0]
  set west [expr {[$box xMin] - $gap}]
  set east [expr {[$box xMax] + $gap}]
  set x [expr {abs($x1 - $west) <= abs($x1 - $east) ? $west : $east}]
  list $from [list $x $y0] [list $x $y1] $to
}

proc trunk_length {path} {
  set length 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    incr length [trunk_distance $a $b]
  }
  return $length
}

proc trunk_segments {block from to} {
  set length [trunk_length [trunk_path $block $from $to]]
  expr {max(1, int(ceil(double($length) / ($::trunk_pitch_um * [$block getDbUnitsPerMicron]))))}
}

proc trunk_along {path along} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set step [trunk_distance $a $b]
    if {$along <= $step} {
      set share [expr {$step ? $along / double($step) : 0}]
      return [list [expr {int([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}] \
                   [expr {int([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]]
    }
    set along [expr {$along - $step}]
  }
  return [lindex $path end]
}

proc trunk_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The logic band lies between the two rows of macros.
proc trunk_band {block} {
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set bottom [$core yMin]
  set top [$core yMax]
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } else {
      set top [expr {min($top, [$box yMin])}]
    }
    incr macros
  }
  if {$macros != $::env(TRUNK_MACROS)} { error "trunk: $macros macros, expected $::env(TRUNK_MACROS)" }
  list $bottom $top
}

# Build the trunk of one clock. Returns the tap nets.
proc build_trunk {block port_name} {
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {$::trunk_pitch_um * $dbu}]
  set core [$block getCoreArea]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { error "trunk: no port $port_name" }
  set port_net [$bterm getNet]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { error "trunk: $port_name has [llength $pins] pins" }
  set box [[lindex $pins 0] getBBox]
  set port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMax], [$core yMin])}]]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  if {abs([lindex $port 0] - $centre) > $::env(TRUNK_PORT_REACH) * $dbu || [lindex $port 1] > [$core yMin] + $pitch / 4} {
    error "trunk: $port_name lies at [lmap v $port {expr {$v / $dbu}}], not at the south centre"
  }
  lassign [trunk_band $block] band_bottom band_top
  set hub [list [lindex $port 0] [expr {($band_bottom + $band_top) / 2}]]
  set margin [expr {$::env(TRUNK_BAND_MARGIN) * $dbu}]

  # LOAD GROUPS
  # Unit gates and their copies hang on their column by themselves. Other
  # loads are grouped by column and row, and each group gets a tap.
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set groups {}
  set band_gates {}
  estimate_parasitics -placement
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set column [expr {int(round(double($x - [lindex $hub 0]) / $pitch))}]
    set row [expr {$y < $band_bottom - $margin ? "south" : ($y > $band_top + $margin ? "north" : "band")}]
    set inst [$iterm getInst]
    if {[get_property [trunk_lib_cell $inst] is_clock_gate]} {
      set gated [llength [trunk_sinks [[trunk_pin $inst out] getNet]]]
      if {$gated >= $::env(TRUNK_RIB_GATE)} {
        dict lappend band_gates [list $column] $iterm
        dict set ::branch_delays $iterm [branch_delay $iterm]
        continue
      }
    }
    dict lappend groups [list $column $row] $iterm
  }
  foreach iterm $loads { $iterm disconnect }

  # A group wider than the span is halved until it fits.
  set fitted {}
  dict for {key members} $groups {
    set index 0
    foreach part [fit_span $members [expr {$::env(TRUNK_GROUP_SPAN) * $dbu}]] {
      dict set fitted [list {*}$key $index] $part
      incr index
    }
  }
  set groups $fitted

  # SPINE AND ARMS
  set prefix clktrunk_$port_name
  lassign [trunk_wire $block $prefix $port_net 0 $port $hub $::trunk_inverter] hub_net hub_parity
  set columns [lsort -integer -unique [lmap key [concat [dict keys $groups] [dict keys $band_gates]] { lindex $key 0 }]]
  set junctions [dict create 0 [list $hub_net $hub_parity $hub]]
  foreach side {-1 1} {
    set last [expr {$side < 0 ? -[lindex $columns 0] : [lindex $columns end]}]
    for {set step 1} {$step <= $last} {incr step} {
      set column [expr {$side * $step}]
      lassign [dict get $junctions [expr {$column - $side}]] net parity from
      set x [expr {[lindex $hub 0] + $column * $pitch}]
      set x [expr {max([$core xMin] + $pitch / 8, min([$core xMax] - $pitch / 8, $x))}]
      set to [list $x [lindex $hub 1]]
      dict set junctions $column [list {*}[trunk_wire $block $prefix $net $parity $from $to $::trunk_inverter] $to]
    }
  }

  # COLUMNS
  # Each junction gets a column driver beside it, one inverter where the
  # junction is inverted and two where it is not, so that every column net
  # carries the clock upright. The builder later spreads each column net
  # to its unit gates, the taps of its band groups and the drivers of the
  # wires into the strips, balanced against each other.
  set band_columns {}
  foreach key [dict keys $groups] {
    if {[lindex $key 1] eq "band"} { lappend band_columns [lindex $key 0] }
  }
  set columns_of {}
  foreach column $columns {
    lassign [dict get $junctions $column] net parity junction
    set name [expr {$column < 0 ? "w[expr {-$column}]" : "e$column"}]
    set column_net ""
    if {$column in $band_columns} {
      set driver [trunk_cell $block ${prefix}_$name $::trunk_inverter $junction $net]
      set column_net [[trunk_pin $driver out] getNet]
      incr parity
      if {$parity % 2} {
        set second [trunk_cell $block ${prefix}_$name $::trunk_inverter $junction $column_net]
        set column_net [[trunk_pin $second out] getNet]
        incr parity
      }
      lappend ::trunk_column_nets [$column_net getName]
      lappend ::trunk_column_drivers $driver
    }
    dict set columns_of $column [list $column_net $parity $junction $name]
  }

  # Unit gates hang on ribs of a few gates each, which leave the junction
  # from a rib hub beside it. Hub and ribs together invert twice, or once
  # after an inverted junction.
  set gate_count 0
  set rib_hubs {}
  if {$::env(TRUNK_GATED_RIBS)} {
    set gate_count [gated_ribs $block $prefix $band_gates $junctions $columns_of]
    set band_gates {}
  }
  dict for {key members} $band_gates {
    set column [lindex $key 0]
    lassign [dict get $junctions $column] net parity junction
    set name [lindex [dict get $columns_of $column] 3]
    foreach rib [match_ribs $members $junction [expr {$::env(TRUNK_RIB_WIRE) * $dbu}] [expr {$::env(TRUNK_RIB_REACH) * $dbu}]] {
      # A hub drives a few ribs, each from beside the junction.
      if {![dict exists $rib_hubs $column] || [lindex [dict get $rib_hubs $column] 2] >= $::env(TRUNK_HUB_RIBS)} {
        set master [expr {$parity % 2 ? $::trunk_buffer : $::trunk_inverter}]
        set hub_driver [trunk_cell $block ${prefix}_${name}_ribs $master $junction $net]
        dict set rib_hubs $column [list [[trunk_pin $hub_driver out] getNet] [expr {$parity + [trunk_is_inverter $hub_driver]}] 0]
      }
      lassign [dict get $rib_hubs $column] rib_hub hub_parity ribs
      dict set rib_hubs $column [list $rib_hub $hub_parity [expr {$ribs + 1}]]

      # A rib that reaches farther runs to its gates' centre with repeaters,
      # and starts on a buffer where its inverters alone would invert it.
      set far 0
      foreach iterm $rib {
        set far [expr {max($far, [trunk_distance [lrange [$iterm getAvgXY] 1 2] $junction])}]
      }
      set first $::trunk_cells
      if {$far <= $::env(TRUNK_RIB_REACH) * $dbu} {
        set driver [trunk_cell $block ${prefix}_${name}_rib $::trunk_inverter $junction $rib_hub]
        set rib_net [[trunk_pin $driver out] getNet]
        set rib_parity [expr {$hub_parity + 1}]
      } else {
        set centre [load_centre $rib]
        set segments [trunk_segments $block $junction $centre]
        set master [expr {($hub_parity + $segments - 1) % 2 ? $::trunk_inverter : $::trunk_buffer}]
        lassign [trunk_wire $block ${prefix}_${name}_rib $rib_hub $hub_parity $junction $centre $master] rib_net rib_parity
      }
      # The balance delays each gate of the rib below its output, where the
      # delay cells stop with the gate, or the rib ahead of its driver.
      if {$::env(TRUNK_GATE_DELAYS)} {
        foreach iterm $rib { lappend ::trunk_column_drivers [$iterm getInst] }
      } else {
        lappend ::trunk_column_drivers [$block findInst ${prefix}_${name}_rib_$first]
      }
      if {$rib_parity % 2} { error "trunk: rib ${prefix}_${name}_rib_$first inverts the clock" }
      foreach iterm $rib { $iterm connect $rib_net }
    }
    foreach iterm $members {
      incr gate_count
      set reach [expr {[trunk_distance [lrange [$iterm getAvgXY] 1 2] $junction] / double($dbu)}]
      if {$reach > $::env(TRUNK_TAP_REACH)} {
        error [format "trunk: gate %s lies %.0f um from its junction" [[$iterm getInst] getName] $reach]
      }
      puts [format "trunk %s: gate %s in column %s, %.0f um from its junction" $port_name [[$iterm getInst] getName] $column $reach]
    }
  }

  # TAPS
  # A tap sits on the load nearest its group's centre, which is always a
  # legal spot. Band groups hang on their column, groups in the strips get a
  # wire of their own from the junction.
  set tap_nets {}
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key column row part
    set members [dict get $groups $key]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set mean [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set tap ""
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      if {$tap eq "" || [trunk_distance [list $x $y] $mean] < [trunk_distance $tap $mean]} {
        set tap [list $x $y]
      }
    }
    lassign [dict get $columns_of $column] net parity junction name
    set tap_prefix clktap_${port_name}_${name}_${row}$part
    if {$row eq "band"} {
      foreach iterm $members { $iterm connect $net }
      continue
    }
    lassign [dict get $junctions $column] net parity
    set first $::trunk_cells
    lassign [trunk_wire $block $tap_prefix $net $parity $junction $tap $::trunk_buffer] net parity
    lappend ::trunk_column_drivers [$block findInst ${tap_prefix}_$first]
    set master [expr {$parity % 2 ? $::trunk_inverter : $::trunk_buffer}]
    set driver [trunk_cell $block $tap_prefix $master $tap $net]
    if {[trunk_is_inverter $driver]} { incr parity }
    if {$parity % 2} { error "trunk: tap $tap_prefix inverts the clock" }
    set tap_net [[trunk_pin $driver out] getNet]
    foreach iterm $members {
      $iterm connect $tap_net
      set reach [expr {[trunk_distance [lrange [$iterm getAvgXY] 1 2] $tap] / double($dbu)}]
      if {$reach > $::env(TRUNK_TAP_REACH)} {
        error [format "trunk: %s/%s lies %.0f um from its tap %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $reach $tap_prefix]
      }
    }
    lappend tap_nets [$tap_net getName]
    puts [format "trunk %s: tap %s at (%.0f, %.0f) um, %d loads, %d inversions" $port_name $tap_prefix \
      [expr {[lindex $tap 0] / double($dbu)}] [expr {[lindex $tap 1] / double($dbu)}] [llength $members] $parity]
  }

  foreach segment $::trunk_segments {
    lassign $segment name length
    if {$length > $::trunk_pitch_um * 1.01} { error "trunk: segment after $name is $length um" }
  }
  puts [format "trunk %s: hub at (%.0f, %.0f) um, band %.0f to %.0f um, %d columns, %d unit gates, %d taps, %d cells so far" $port_name \
    [expr {[lindex $hub 0] / double($dbu)}] [expr {[lindex $hub 1] / double($dbu)}] \
    [expr {$band_bottom / double($dbu)}] [expr {$band_top / double($dbu)}] [llength $columns] $gate_count \
    [llength $tap_nets] $::trunk_cells]
  return $tap_nets
}

# GATED RIBS
# Each unit gate moves to its junction, where it takes the clock upright:
# from the junction net itself, or from a hub inverter beside an inverted
# junction. Its branch then runs on a rib of its own from the junction to the
# place the gate had among its registers, so that the rib stops with the
# gate. The rib has a clkinv_16 every pitch, and starts on a clkbuf_16 where
# its inverters alone would invert the clock, or else on a clkinv_8, which
# the gate drives with a lighter load. Each gate is a balance point, with its
# delay cells between the gate and its rib.
proc gated_ribs {block prefix band_gates junctions columns_of} {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set hubs {}
  dict for {key members} $band_gates {
    set column [lindex $key 0]
    lassign [dict get $junctions $column] net parity junction
    set name [lindex [dict get $columns_of $column] 3]
    # The gates whose branch and rib are the longest take an upright junction
    # itself, up to a few; the others take hubs, buffers after an upright
    # junction and inverters after an inverted one.
    set dbu_pitch [expr {$::trunk_pitch_um * $dbu}]
    set ordered [lsort -real -decreasing -index 0 [lmap iterm $members {
      set centre [lrange [$iterm getAvgXY] 1 2]
      list [expr {[dict get $::branch_delays $iterm] + $::env(TRUNK_DELAY_STEP) * [trunk_segments $block $junction $centre]}] $iterm
    }]]
    set direct [expr {$parity % 2 ? 0 : $::env(TRUNK_JUNCTION_GATES)}]
    foreach entry $ordered {
      set iterm [lindex $entry 1]
      set inst [$iterm getInst]
      set centre [lrange [$iterm getAvgXY] 1 2]
      set reach [expr {[trunk_distance $centre $junction] / double($dbu)}]
      if {$reach > $::env(TRUNK_TAP_REACH)} {
        error [format "trunk: gate %s lies %.0f um from its junction" [$inst getName] $reach]
      }
      set feed $net
      if {$direct > 0} {
        incr direct -1
      } else {
        if {![dict exists $hubs $column] || [lindex [dict get $hubs $column] 1] >= $::env(TRUNK_HUB_GATES)} {
          set master [expr {$parity % 2 ? $::trunk_inverter : $::trunk_buffer}]
          set hub [trunk_cell $block ${prefix}_${name}_ribs $master $junction $net]
          dict set hubs $column [list [[trunk_pin $hub out] getNet] 0]
        }
        lassign [dict get $hubs $column] feed gates
        dict set hubs $column [list $feed [expr {$gates + 1}]]
      }
      $iterm connect $feed
      # The gate stands a little toward its registers, so that the gates of
      # one junction and their delay cells do not crowd one spot.
      set master [$inst getMaster]
      set span [trunk_distance $centre $junction]
      set share [expr {$span ? min(1.0, $::env(TRUNK_GATE_OFFSET) * $dbu / double($span)) : 0.0}]
      set place [list [expr {int([lindex $junction 0] + $share * ([lindex $centre 0] - [lindex $junction 0]))}] \
                      [expr {int([lindex $junction 1] + $share * ([lindex $centre 1] - [lindex $junction 1]))}]]
      $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]

      set output [trunk_pin $inst out]
      set branch [$output getNet]
      $output disconnect
      set gate_net [odb::dbNet_create $block [$branch getName]_gate]
      $gate_net setSigType CLOCK
      $output connect $gate_net
      set segments [trunk_segments $block $place $centre]
      # The clkinv_8 head has half an inverter's drive: at 328 to 337 um it
      # gave 0.180 to 0.198 ns and at 366 um 0.233 ns. A rib whose first
      # segment would run longer takes one segment more, so a clkbuf_16
      # head, which also loads the gate less.
      set rib_um [expr {[trunk_length [trunk_path $block $place $centre]] / double($dbu)}]
      if {$segments % 2 == 0 && $rib_um / $segments > $::env(TRUNK_GATE_INVERTER_REACH)} { incr segments }
      set first_cell $::trunk_cells
      set first $::trunk_buffer
      if {$segments % 2 == 0} { set first $::env(TRUNK_GATE_INVERTER) }
      lassign [trunk_wire $block ${prefix}_${name}_rib $gate_net 0 $place $centre $first $segments] rib_net rib_parity
      if {$rib_parity % 2} { error "trunk: rib ${prefix}_${name}_rib_$first_cell below [$inst getName] inverts the clock" }
      foreach load [$branch getITerms] {
        $load disconnect
        $load connect $rib_net
      }
      odb::dbNet_destroy $branch
      lappend ::trunk_column_drivers $inst
      incr count
      puts [format "trunk: gate %s moved to the junction of column %s, its rib %.0f um long in %d stages" [$inst getName] $column $reach $segments]
    }
  }
  return $count
}

# GATE COPIES
# A unit gate with more loads than a copy may take is copied, and its loads
# are cut into that many groups by halving along the longer side. Each copy
# sits at the centre of its group and shares the gate's enable and test
# enable, so that its branch stays short.
proc split_loads {loads parts} {
  if {$parts == 1} { return [list $loads] }
  set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set order [lsort -integer -indices [lmap iterm $loads { lindex [$iterm getAvgXY] $axis }]]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $loads] * $first / $parts}]
  set low [lmap index [lrange $order 0 [expr {$cut - 1}]] { lindex $loads $index }]
  set high [lmap index [lrange $order $cut end] { lindex $loads $index }]
  concat [split_loads $low $first] [split_loads $high [expr {$parts - $first}]]
}

proc fit_span {loads span} {
  set xs [lmap iterm $loads { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $loads { lindex [$iterm getAvgXY] 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width <= $span || [llength $loads] < 2} { return [list $loads] }
  lassign [split_loads $loads 2] low high
  concat [fit_span $low $span] [fit_span $high $span]
}

# A rib carries a few gates whose branches are alike in delay, with wire
# enough to reach each of them from the junction. A gate farther than the
# reach gets a rib of its own. Gates of unlike branches on one rib could not
# be balanced apart.
proc branch_delay {iterm} {
  set inst [$iterm getInst]
  set sinks [trunk_sinks [[trunk_pin $inst out] getNet]]
  set registers [lsearch -all -inline -not -regexp $sinks {u_macro/}]
  set clock_pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  expr {[trunk_insertion [expr {[llength $registers] ? $registers : $sinks}]] - [get_property $clock_pin arrival_max_rise]}
}

proc match_ribs {loads junction wire reach} {
  if {$::env(TRUNK_GATE_DELAYS)} {
    # Each gate is balanced below itself, so a rib takes its neighbours by
    # direction from the junction, whatever their branches.
    lassign $junction jx jy
    set ordered [lsort -real -index 0 [lmap iterm $loads {
      lassign [$iterm getAvgXY] found x y
      list [expr {atan2($y - $jy, $x - $jx)}] $iterm
    }]]
    set match 1e9
  } else {
    set ordered [lsort -real -index 0 [lmap iterm $loads { list [dict get $::branch_delays $iterm] $iterm }]]
    set match $::env(TRUNK_RIB_MATCH)
  }
  set ribs {}
  set rib {}
  foreach entry $ordered {
    lassign $entry delay iterm
    set distance [trunk_distance [lrange [$iterm getAvgXY] 1 2] $junction]
    if {[llength $rib] && ([llength $rib] >= $::env(TRUNK_RIB_LOADS) || $delay - $first_delay > $match ||
        $length + $distance > $wire || $distance > $reach || $far > $reach)} {
      lappend ribs $rib
      set rib {}
    }
    if {![llength $rib]} {
      set first_delay $delay
      set length 0
      set far 0
    }
    lappend rib $iterm
    incr length $distance
    set far [expr {max($far, $distance)}]
  }
  if {[llength $rib]} { lappend ribs $rib }
  return $ribs
}

# A group of loads is halved until it fits its limits.

proc load_centre {loads} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}

proc copy_gates {block} {
  set dbu [$block getDbUnitsPerMicron]
  set gate_masters [lmap cell [get_lib_cells -filter "is_clock_gate == 1" */*] { get_name $cell }]
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $gate_masters} continue
    set net [[trunk_pin $inst out] getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    set parts [expr {int(ceil([llength $loads] / double($::env(GATE_COPY_LOADS))))}]
    if {$parts < 2} continue
    set groups [split_loads $loads $parts]
    for {set round 0} {$round < $::env(GATE_COPY_ROUNDS)} {incr round} {
      set centres [lmap group $groups { load_centre $group }]
      set regrouped [lrepeat $parts {}]
      foreach iterm $loads {
        set point [lrange [$iterm getAvgXY] 1 2]
        set best 0
        for {set part 1} {$part < $parts} {incr part} {
          if {[trunk_distance $point [lindex $centres $part]] < [trunk_distance $point [lindex $centres $best]]} { set best $part }
        }
        lset regrouped $best [concat [lindex $regrouped $best] [list $iterm]]
      }
      if {[llength [lsearch -all -exact [lmap group $regrouped { llength $group }] 0]]} break
      set groups $regrouped
    }
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          [$gate findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        set copy_net [odb::dbNet_create $block [$net getName]_copy$index]
        $copy_net setSigType CLOCK
        [trunk_pin $gate out] connect $copy_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr copies
      }
      set master [$inst getMaster]
      $gate setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] [expr {[lindex $centre 1] - [$master getHeight] / 2}]
      $gate setPlacementStatus PLACED
      set reach 0
      foreach iterm $group {
        set reach [expr {max($reach, [trunk_distance [lrange [$iterm getAvgXY] 1 2] $centre])}]
      }
      puts [format "gate copies: %s with %d loads, farthest %.0f um" [$gate getName] [llength $group] [expr {$reach / double($dbu)}]]
      incr index
    }
  }
  return $copies
}

# Registers and macro pins below a net, through buffers, inverters and gates.
proc trunk_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output ""
    set cell [trunk_lib_cell $inst]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
      set output [[trunk_pin $inst out] getNet]
    }
    if {$output ne ""} {
      lappend sinks {*}[trunk_sinks $output]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Late arrival at the slow corner. With several corners loaded, the early
# arrival is the fast corner's.
proc trunk_sinks_of_pin {iterm} {
  set inst [$iterm getInst]
  set cell [trunk_lib_cell $inst]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
    return [trunk_sinks [[trunk_pin $inst out] getNet]]
  }
  return [list "[$inst getName]/[[$iterm getMTerm] getName]"]
}

proc trunk_insertion {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# BALANCE
# A driver whose loads come earlier than the latest of its clock by more than
# the window gets delay cells ahead of its clock input, as many as bring it
# into the window. Given a spread, a driver whose earliest register leads the
# clock's last register by more than the spread gets more. The timing is read
# once, before any cell is added. The cell next to an inverter driver is the
# larger one, since it drives a clkinv_16 input; next to a buffer it is the
# smaller one. A clock gate gets its delay cells below its output instead, so
# that they stop whenever the gate does: the first drives the gate's branch,
# the rest the chain.
proc clock_input {inst} {
  set clk [$inst findITerm CLK]
  expr {$clk ne "NULL" ? $clk : [trunk_pin $inst in]}
}

proc balance_taps {block points parasitics spread} {
  if {$parasitics ne "none"} { estimate_parasitics $parasitics }
  set means {}
  set latest {}
  set last {}
  foreach inst $points {
    set sinks [trunk_sinks [[trunk_pin $inst out] getNet]]
    set registers [lsearch -all -inline -not -regexp $sinks {u_macro/}]
    set pins [expr {[llength $registers] ? $registers : $sinks}]
    set mean [trunk_insertion $pins]
    set times [lmap pin $registers { get_property [get_pins $pin] arrival_max_rise }]
    set first [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : $mean}]
    set final [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : $mean}]
    set clock [get_name [lindex [get_property [get_pins [$inst getName]/[[[clock_input $inst] getMTerm] getName]] clocks] 0]]
    dict set means [$inst getName] [list $mean $first $final $clock]
    if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} { dict set latest $clock $mean }
    foreach time $times {
      if {![dict exists $last $clock] || $time > [dict get $last $clock]} { dict set last $clock $time }
    }
  }
  set added 0
  foreach inst $points {
    lassign [dict get $means [$inst getName]] mean first final clock
    set floor [expr {[dict get $latest $clock] - $::env(TRUNK_BALANCE_WINDOW)}]
    set count [expr {$mean >= $floor ? 0 : int(ceil(($floor - $mean) / $::env(TRUNK_DELAY_STEP)))}]
    if {$spread > 0 && [dict exists $last $clock]} {
      # No more than keeps the driver's last register ahead of the clock's.
      set early [expr {[dict get $last $clock] - $spread - $first}]
      set room [expr {int(floor(([dict get $last $clock] - $final) / $::env(TRUNK_DELAY_STEP)))}]
      if {$early > 0} { set count [expr {max($count, min($room, int(ceil($early / $::env(TRUNK_DELAY_STEP)))))}] }
    }
    puts [format "trunk balance: %s (%s) at %.3f ns, first %.3f ns, %d delay cells" [$inst getName] $clock $mean $first $count]
    set box [$inst getBBox]
    if {[get_property [trunk_lib_cell $inst] is_clock_gate]} {
      set output [trunk_pin $inst out]
      for {set index 0} {$index < $count} {incr index} {
        set net [$output getNet]
        set loads [lsearch -all -inline -not -exact [$net getITerms] $output]
        set chained [expr {[llength $loads] == 1 && [string match clkdelay_* [[[lindex $loads 0] getInst] getName]]}]
        set master [expr {$chained ? $::env(TRUNK_DELAY_CELL) : $::env(TRUNK_DELAY_BRANCH)}]
        set delay [trunk_cell $block clkdelay_[$inst getName] $master [list [$box xMin] [$box yMin]] $net]
        set delay_net [[trunk_pin $delay out] getNet]
        foreach iterm $loads {
          set load [$iterm getInst]
          set load_kept [$load isDoNotTouch]
          $load setDoNotTouch 0
          $iterm disconnect
          $iterm connect $delay_net
          $load setDoNotTouch $load_kept
        }
        lappend ::trunk_touched $net $delay_net
        incr added
      }
      continue
    }
    set input [clock_input $inst]
    set next [expr {[trunk_is_inverter $inst] ? $::env(TRUNK_DELAY_LAST) : $::env(TRUNK_DELAY_BRANCH)}]
    # A later round adds its cells at the head of the driver's chain.
    while {1} {
      set feeder [[$input getNet] getFirstOutput]
      if {$feeder eq "NULL" || ![string match clkdelay_[$inst getName]_* [[$feeder getInst] getName]]} break
      set input [trunk_pin [$feeder getInst] in]
      set next $::env(TRUNK_DELAY_CELL)
    }
    set owner [$input getInst]
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    for {set index 0} {$index < $count} {incr index} {
      set master [expr {$index ? $::env(TRUNK_DELAY_CELL) : $next}]
      set delay [trunk_cell $block clkdelay_[$inst getName] $master [list [$box xMin] [$box yMin]] [$input getNet]]
      lappend ::trunk_touched [$input getNet] [[trunk_pin $delay out] getNet]
      $input disconnect
      $input connect [[trunk_pin $delay out] getNet]
      set input [trunk_pin $delay in]
      set next $::env(TRUNK_DELAY_CELL)
      incr added
    }
    $owner setDoNotTouch $kept
  }
  dict for {clock time} $latest {
    puts [format "trunk balance: latest of %s %.3f ns late at the slow corner, window %.2f ns" $clock $time $::env(TRUNK_BALANCE_WINDOW)]
  }
  return $added
}

# The builder puts a root buffer of its own behind each tap driver, a stage
# of about 0.3 ns that the tap driver makes needless. Its loads move to the
# tap net.
proc collapse_tap_roots {block tap_nets} {
  set removed 0
  foreach name $tap_nets {
    set net [$block findNet $name]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![string match clkbuf_0_* [$root getName]]} continue
    set root_net [[trunk_pin $root out] getNet]
    set moved [lsearch -all -inline -not -exact [$root_net getITerms] [$root_net getFirstOutput]]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    incr removed
  }
  return $removed
}

# A rib hub drives clkinv_16 inputs where no delay cell stands ahead of a
# rib; the sum of its loads' pins is held to a limit.
proc check_hub_loads {block} {
  foreach inst [$block getInsts] {
    if {![string match clktrunk_*_ribs_* [$inst getName]]} continue
    set net [[trunk_pin $inst out] getNet]
    set load 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [lindex [get_lib_pins [get_name [trunk_lib_cell [$iterm getInst]]]/[[$iterm getMTerm] getName]] 0]
      set load [expr {$load + [get_property $pin capacitance]}]
    }
    if {$load > $::env(TRUNK_HUB_LOAD)} {
      error [format "trunk: rib hub %s drives %.3f pF of pins, over %.3f" [$inst getName] $load $::env(TRUNK_HUB_LOAD)]
    }
  }
}
