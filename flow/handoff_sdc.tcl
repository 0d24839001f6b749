source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(FINAL_DIR)/fbc.odb

# PARASITICS
foreach corner $corners {
  read_spef -corner $corner $::env(FINAL_DIR)/fbc_$corner.spef
}

# CONSTRAINTS
# All three corners are loaded, so that each port budget takes the register
# clock pin nearest the mean clock arrival at every corner. One file serves
# the chip at all of them.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[llength $::sdc_unmatched]} {
  error "constraints: [join $::sdc_unmatched {; }] matches nothing"
}

# HAND-OFF SDC
set sdc_file $::env(FINAL_DIR)/[file tail $::env(SDC_FILE)]
write_sdc $sdc_file

# The writer names the slow library in every set_driving_cell, and a session
# at another corner has no such library. The name is taken out, so that each
# corner finds the driving cell in its own library.
set channel [open $sdc_file]
set text [read $channel]
close $channel
set channel [open $sdc_file w]
puts -nonewline $channel [regsub -all { -library \S+} $text {}]
close $channel
