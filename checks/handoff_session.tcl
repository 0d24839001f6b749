foreach library [list $::env(HANDOFF_CELL_LIB) {*}$::env(HANDOFF_SRAM_LIBS)] {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design fbc
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

puts "handoff: setup [format %.4f [worst_slack -max]]"
puts "handoff: hold [format %.4f [worst_slack -min]]"
