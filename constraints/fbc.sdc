# sdc_mode is set by the mode files (func, shift). Read alone, for the layout
# flow, the file gives the functional constraints with scan_en left free, so
# that the shift paths get hold repair too.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# sdc_grade is set by the 100 MHz grade's files; the 82 MHz grade is the default.
if {![info exists sdc_grade]} {
  set sdc_grade 82
}

# CLOCKS
if {$sdc_grade == 100} {
  set func_period 10.0
} else {
  set func_period 12.2
}
if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set apb_period 40.0
} else {
  set core_period $func_period
  set apb_period 25.0
}
set max_crossing_delay $func_period

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set setup_uncertainty 0.37
set hold_uncertainty 0.05
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# clk may arrive with a duty cycle of 45 to 55 %, so either phase can be 5 %
# of the period short. Paths between opposite edges of clk (the SRAM read
# data, launched on the falling edge) carry that on top of the common
# uncertainty, for setup and hold, in func. Same-edge paths keep the common
# figure. The flow takes it as well, so that the half-cycle paths are
# repaired against the narrow phase. Synthesis reads it too and then applies
# it to every clk path, which costs about 600 cells at 82 MHz and 100 at
# 100 MHz. The layout's repair ends at the same area without it, and the
# routed slack moved by under 0.06 ns, up at one grade and down at the other,
# so synthesis keeps the same constraints as the layout.
if {$sdc_mode ne "shift"} {
  set duty_margin [expr {0.05 * $core_period}]
  foreach {from to} {-rise_from -fall_to -fall_from -rise_to} {
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $duty_margin}] $from [get_clocks clk] $to [get_clocks clk]
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $duty_margin}] $from [get_clocks clk] $to [get_clocks clk]
  }
}

# Every pin of both trees at every corner. The tree aims at 0.2 ns at the
# registers; 0.23 ns at the slow corner keeps the cells' edges within the
# 150 ps that sign-off allows at typical.
set_max_transition -clock_path 0.23 [all_clocks]

# TEST PINS BY MODE
if {$sdc_mode ne "shift"} {
  # Test mode off: the resets pass their synchronizers. Shift holds both
  # resets, so the flow loses no shift path by holding this pin too.
  set_case_analysis 0 [get_ports scan_mode]
}
if {$sdc_mode eq "func"} {
  # Functional mode: shift off, so every scan flop captures its D input
  set_case_analysis 0 [get_ports scan_en]
}
# scan_en is left free in shift, so that its paths to every scan flop and
# gate of both clocks are timed against its port budget.
if {$sdc_mode eq "shift"} {
  # Shift mode: test mode on, the tester drives the resets past the synchronizers
  set_case_analysis 1 [get_ports scan_mode]
  # Shift mode: the core reset is held inactive by the tester
  set_case_analysis 1 [get_ports rst_n]
  # Shift mode: the APB reset is held inactive by the tester
  set_case_analysis 1 [get_ports apb_presetn]
}

# PORT GROUPS
set reset_ports [get_ports {rst_n apb_presetn}]
set west_inputs [get_ports {pix_in_data[*] pix_in_valid pix_in_sof pix_in_eol}]
set west_outputs [get_ports pix_in_ready]
set east_inputs [get_ports pix_out_line_start]
set east_outputs [get_ports {pix_out_data[*] pix_out_valid}]
set north_inputs [get_ports {fm_wr_ready fm_rd_req_ready fm_rd_data[*] fm_rd_data_valid}]
set north_outputs [get_ports {fm_wr_addr[*] fm_wr_data[*] fm_wr_valid fm_rd_req_addr[*] fm_rd_req_valid fm_rd_data_ready}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_scan_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_scan_inputs [get_ports {scan_in[7]}]
set apb_scan_outputs [get_ports {scan_out[7]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 $north_outputs

# SLEW LIMIT
# The SRAM views limit address and mask pins to 0.04 ns, which no cell meets.
# The flow reads the views without that limit, and those pins are held to this
# design limit instead.
set_max_transition 1.0 [current_design]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]
# Test pins get 40% of their clock's period, and in shift every pin does.
set scan_budget [expr {0.4 * $core_period}]
set apb_scan_budget [expr {0.4 * $apb_period}]
# The flow takes the functional budgets with the shorter hold budget of
# shift, so that it repairs the input hold paths of both modes.
if {$sdc_mode eq "shift"} {
  set west_budget $scan_budget
  set east_budget $scan_budget
  set north_budget $scan_budget
  set apb_budget $apb_scan_budget
} elseif {$sdc_grade == 100} {
  set west_budget 4.0
  set east_budget 4.5
  set north_budget 5.0
  set apb_budget 10.0
} else {
  set west_budget 4.9
  set east_budget 5.5
  set north_budget 6.1
  set apb_budget 10.0
}
set hold_budget [expr {$sdc_mode eq "func" ? 0.2 : 0.0}]

# Inputs that drive nothing, such as the ignored address bits 1:0, take their
# delay from the clock alone: with a reference pin such a port would count as
# an unconstrained endpoint once the tree is built.
proc set_input_budget {clock_words ports max min} {
  set loaded {}
  set unloaded {}
  foreach port $ports {
    set nets [get_nets -quiet [get_full_name $port]]
    if {[llength $nets] && [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]} {
      lappend loaded $port
    } else {
      lappend unloaded $port
    }
  }
  if {[llength $loaded]} {
    set_input_delay {*}$clock_words -max $max $loaded
    set_input_delay {*}$clock_words -min $min $loaded
  }
  if {[llength $unloaded]} {
    set_input_delay -clock [lindex $clock_words 1] -max $max $unloaded
    set_input_delay -clock [lindex $clock_words 1] -min $min $unloaded
  }
}

set_input_budget $core_clock $west_inputs $west_budget $hold_budget
set_output_delay {*}$core_clock -max $west_budget $west_outputs
set_output_delay {*}$core_clock -min 0.0 $west_outputs

set_input_budget $core_clock $east_inputs $east_budget $hold_budget
set_output_delay {*}$core_clock -max $east_budget $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs

set_input_budget $core_clock $north_inputs $north_budget $hold_budget
set_output_delay {*}$core_clock -max $north_budget $north_outputs
set_output_delay {*}$core_clock -min 0.0 $north_outputs

set_input_budget $apb_clock $apb_inputs $apb_budget $hold_budget
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

set_input_budget $core_clock $core_scan_inputs $scan_budget 0.0
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_budget $apb_clock $apb_scan_inputs $apb_scan_budget 0.0
# In shift scan_en also reaches the apb_pclk flops and gates, and from a delay
# of their own clock their hold is timed there as well.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$apb_clock -max $apb_scan_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$apb_clock -min 0.0 -add_delay [get_ports scan_en]
}
set_output_delay {*}$apb_clock -max $apb_scan_budget $apb_scan_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_scan_outputs

# The resets are asynchronous: their set_max_delay below bounds the path on
# chip, and the input delay of 0 only names their clock for the checks.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock apb_pclk 0.0 [get_ports apb_presetn]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# CROSSINGS BETWEEN CLK AND APB_PCLK
# The two clocks are asynchronous. Every crossing passes a synchronizer or is
# data held stable under a synchronized handshake, so it is bounded by one core
# period without clock latency, and has no hold relation.
# In shift the tester drives both clocks at the same period and phase, so the
# paths between them, scan_en's to the apb_pclk flops among them, are timed
# as one clock's there.
if {$sdc_mode ne "shift"} {
  set_max_delay -ignore_clock_latency $max_crossing_delay -from [get_clocks clk] -to [get_clocks apb_pclk]
  set_max_delay -ignore_clock_latency $max_crossing_delay -from [get_clocks apb_pclk] -to [get_clocks clk]
}
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# No hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# Both resets assert asynchronously and are released through their
# synchronizers, so the pins are bounded by one core period and have no hold.
# rst_n also gates the core's handshake outputs, which those paths meet
# within the period less the port's budget.
set_max_delay -ignore_clock_latency $max_crossing_delay -from $reset_ports
# Asynchronous reset pins have no hold relation
set_false_path -hold -from $reset_ports
