#!/usr/bin/env tclsh
set netlist [lindex $argv 0]
set chain_count [expr {[llength $argv] > 1 ? [lindex $argv 1] : 8}]
if {$netlist eq "" || ![file readable $netlist]} {
  puts stderr "usage: tclsh scan_chains.tcl NETLIST \[CHAINS\]"
  exit 2
}

proc clean_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} { set text [string range $text 1 end] }
  return [string map {" " ""} $text]
}

proc cell_kind {cell} {
  if {[regexp {__se?df[a-z]+_[0-9]+$} $cell]} { return flop }
  if {[regexp {__(buf|clkbuf|bufbuf|dlygate[0-9a-z]*|dlymetal[0-9a-z]*|clkdlybuf[0-9a-z]*)_[0-9]+$} $cell]} { return buffer }
  if {[regexp {__(inv|clkinv|bufinv)_[0-9]+$} $cell]} { return inverter }
  return other
}

# READ THE NETLIST
set handle [open $netlist r]
set text [read $handle]
close $handle

set loads [dict create]
set instance_count 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
    dict lappend loads [clean_name $right] [list assign [clean_name $left] [clean_name $left]]
    continue
  }
  if {![regexp {^(sky130_fd_sc_hd__\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> cell name body]} continue
  set kind [cell_kind $cell]
  if {$kind eq "other"} continue
  incr instance_count
  set name [clean_name $name]
  set pins {}
  foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)} $body] {
    dict set pins $pin [clean_name $net]
  }
  if {$kind eq "flop"} {
    if {[dict exists $pins SCD] && [dict exists $pins Q]} {
      dict lappend loads [dict get $pins SCD] [list $kind $name [dict get $pins Q]]
    }
  } else {
    foreach pin {X Y} {
      if {[dict exists $pins A] && [dict exists $pins $pin]} {
        dict lappend loads [dict get $pins A] [list $kind $name [dict get $pins $pin]]
      }
    }
  }
}

# The next chain elements after a net are every scan flop and scan output
# that it reaches through buffers and inverters, with the inversions on the
# way. One chain must reach exactly one.
proc next_elements {net ports} {
  global loads
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current inverted
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    if {[dict exists $ports $current]} {
      lappend found [list port [dict get $ports $current] $current $inverted]
    }
    if {![dict exists $loads $current]} continue
    foreach load [dict get $loads $current] {
      lassign $load kind name output
      switch $kind {
        flop { lappend found [list flop $name $output $inverted] }
        buffer - assign { lappend queue [list $output $inverted] }
        inverter { lappend queue [list $output [expr {!$inverted}]] }
      }
    }
  }
  return $found
}

set ports [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  dict set ports "scan_out\[$index\]" $index
}

# TRACE
set failures 0
for {set index 0} {$index < $chain_count} {incr index} {
  set net "scan_in\[$index\]"
  set length 0
  set inverted 0
  set visited [dict create]
  set problem ""
  while 1 {
    set elements [next_elements $net $ports]
    if {[llength $elements] == 0} {
      set problem "stops after $length flops at net $net"
      break
    }
    if {[llength $elements] > 1} {
      set problem "forks after $length flops at net $net into [llength $elements] branches"
      break
    }
    lassign [lindex $elements 0] kind name output flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      if {$name != $index} { set problem "ends on scan_out\[$name\] after $length flops" }
      break
    }
    if {[dict exists $visited $name]} {
      set problem "loops back to $name after $length flops"
      break
    }
    dict set visited $name 1
    incr length
    set net $output
  }
  if {$problem ne ""} {
    puts "chain $index FAULT: $problem"
    incr failures
  } else {
    puts "chain $index length $length inverted $inverted"
  }
}
puts stderr "scan chains: $instance_count scan flops, buffers and inverters read, $failures faulty chains"
exit [expr {$failures ? 1 : 0}]
