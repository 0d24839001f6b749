# SCAN SWAP
# Every flip-flop becomes its scan twin (sky130_fd_sc_hd__dfrtp_1 becomes
# sdfrtp_1, edfxtp_1 becomes sedfxtp_1), with SCE on scan_en. The chains are
# stitched by location after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan swap: no scan_en net" }

set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> flop]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$twin eq "NULL"} {
    lappend missing [$inst getName]
    continue
  }
  # The twin has two more pins, so the flop is made anew under its own name.
  set flop_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $flop_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
if {[llength $missing]} {
  error "scan swap: no scan twin for [llength $missing] flops, such as [lindex $missing 0]"
}
global_connect
puts "scan swap: $swapped flops"
