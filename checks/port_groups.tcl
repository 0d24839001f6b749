# Worst setup slack of each port group at the slow corner, on the final layout
# with its extracted parasitics, for the integration notes.
source $::env(FLOW_SCRIPTS)/load.tcl
read_db $::env(FINAL_DIR)/fbc.odb
set ::clock_tree_built 1
set sdc_mode func
set sdc_grade $::env(PORT_GROUP_GRADE)
read_sdc constraints/fbc.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FINAL_DIR)/fbc_slow.spef
set_propagated_clock [all_clocks]

set groups {
  west_inputs   in  {pix_in_data* pix_in_valid pix_in_sof pix_in_eol}
  west_outputs  out {pix_in_ready}
  east_inputs   in  {pix_out_line_start}
  east_outputs  out {pix_out_data* pix_out_valid}
  north_inputs  in  {fm_wr_ready fm_rd_req_ready fm_rd_data* fm_rd_data_valid}
  north_outputs out {fm_wr_addr* fm_wr_data* fm_wr_valid fm_rd_req_addr* fm_rd_req_valid fm_rd_data_ready}
  apb_inputs    in  {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}
  apb_outputs   out {apb_prdata* apb_pready apb_pslverr}
}
foreach {name direction pattern} $groups {
  set ports [get_ports $pattern]
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
  }
  if {![llength $paths]} { error "port groups: no path for $name" }
  set worst [lindex [lsort -real [lmap path $paths { get_property $path slack }]] 0]
  puts [format "port group %-14s worst setup slack %7.3f ns" $name $worst]
}
