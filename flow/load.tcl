# LIBRARIES
set platform $::env(PLATFORM_DIR)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set_thread_count $::env(THREADS)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
  read_lef $::env(SRAM_LEF_DIR)/$master.lef
}

# The SRAMs have a typical view only, which stands in at every corner. The
# flow reads a copy without the 0.04 ns input slew limit. CORNERS names the
# corners of the session; the views are written one corner at a time.
set corner_libs {
  slow sky130_fd_sc_hd__ss_100C_1v60.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib
  typical sky130_fd_sc_hd__tt_025C_1v80.lib
}
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib_dir/[dict get $corner_libs $corner]
  foreach master $sram_masters {
    read_liberty -corner $corner $::env(SRAM_LIB_DIR)/${master}_TT_1p8V_25C.lib
  }
}

# Object queries of the SDC are wrapped while it is read, so that a name that
# matches nothing is recorded and the stage checks stop on it.
set ::sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
set ::sdc_unmatched {}

proc read_constraints {} {
  namespace eval ::sdc_query {}
  foreach query $::sdc_queries {
    rename ::$query ::sdc_query::$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::sdc_query::QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        lappend ::sdc_unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  foreach query $::sdc_queries {
    rename ::$query {}
    rename ::sdc_query::$query ::$query
  }
  if {$failed} { error $message }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc write_stage {name} {
  set dir $::env(FLOW_DIR)
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog $dir/$name.v
}
