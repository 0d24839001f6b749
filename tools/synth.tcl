# Run from the repository root: gatesyn tools/synth.tcl FILE_LIST OUT_DIR SRAM_LIB_DIR THREADS
lassign $argv file_list out_dir sram_lib_dir threads

set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set stdcell_lib $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set tech_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
set stdcell_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

set_thread_count $threads

# LIBRARIES
# The standard cells come first because the first file sets the units, and
# the SRAMs' typical views last.
read_liberty $stdcell_lib
read_liberty $sram_lib_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $sram_lib_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $tech_lef
read_lef -library $stdcell_lef

# Flops with an inverted output or both set and reset have no scan twin that
# the scan swap uses, and the enable flop's twin is slow.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_*
  sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlxbn_* sky130_fd_sc_hd__dlxbp_*
}

# REGISTERS
# Registers stay as written, so that the RTL check and equivalence pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
read_rtl -top fbc {*}$sources
link_design fbc

read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SDC_FILE)

# BUILD
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/fbc.v

# REPORTS
report_cell_usage
report_design_area
report_checks -path_count 5 -format end
report_wns
report_tns
