# STAGE CHECKS
# A stage stops on an unconstrained endpoint or another gap in the timing
# setup, an SDC name that matches nothing, an illegal macro, or a supply pin
# that is not on its net.
set faults {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach query $::sdc_unmatched {
  lappend faults "constraints: $query matches nothing"
}

with_output_to_variable setup_text {check_setup -verbose}
set channel [open $::env(FLOW_DIR)/check_setup.rpt w]
puts $channel $setup_text
close $channel
# Before the chains are stitched, the scan inputs of the flops are open and
# count as unconstrained endpoints; those alone are let pass, as are the
# clock pins of the spare flops, which sit on their group's tie.
set heading ""
set items {}
foreach line [concat [split $setup_text "\n"] Warning:end] {
  if {[string match "Warning*" $line]} {
    if {$heading ne "" && ([llength $items] || !$exempt)} {
      lappend faults "timing setup: [string trim $heading] ([llength $items] left, such as [lindex $items 0])"
    }
    set heading $line
    set items {}
    set exempt 0
  } elseif {[string trim $line] ne ""} {
    set item [string trim $line]
    set open_scan_input 0
    if {[string match "*/SCD" $item]} {
      set inst [$block findInst [string range $item 0 end-4]]
      set open_scan_input [expr {$inst ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"}]
    }
    if {[regexp {^(spare_g[0-9]+)_sdfrtp_[0-9]+/CLK$} $item -> group]} {
      set inst [$block findInst [string range $item 0 end-4]]
      set open_scan_input [expr {$inst ne "NULL" && [[$inst findITerm CLK] getNet] eq [$block findNet ${group}_lo]}]
    }
    if {$open_scan_input} { incr exempt } else { lappend items $item }
  }
}

# Macros lie inside the core on the manufacturing grid, apart from each other.
set core_box [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    lappend faults "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} {
    lappend faults "macro $name is off the 5 nm grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "macro $name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every supply pin is on a net of its own kind.
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {!$open_supply} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
      incr open_supply
    }
  }
}
if {$open_supply > 1} { lappend faults "$open_supply supply pins in all are off their nets" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "grid: $net fails its check ($message)"
  }
}

if {[llength $faults]} {
  foreach fault $faults { puts "FAULT $fault" }
  error "stage checks: [llength $faults] faults"
}
puts "stage checks: clean"
