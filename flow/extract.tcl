source $::env(FLOW_SCRIPTS)/load.tcl

read_def $::env(FINAL_DIR)/fbc.def
set corner [lindex $corners 0]

source $::env(FLOW_SCRIPTS)/cut_resistance.tcl

# PARASITICS
# Each corner is extracted with the kit's rules for its process corner:
# maximum RC at slow, nominal at typical, minimum at fast.
set rc_rules {slow max typical nom fast min}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre
write_spef $::env(FINAL_DIR)/fbc_$corner.spef
