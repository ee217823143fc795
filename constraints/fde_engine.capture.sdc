# CLOCKS
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Capture: one scan_clk pulse with scan_en low, between a load and an unload of the chains.
# The root muxes give scan_clk to all three trees while test_mode is 1, so the paths between
# the functional domains (Gray pointers, the framing-error toggle, the credit total, the reset
# hand-over between FIFO halves) are paths of this one clock here and are timed like any other.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The functional clocks reach only the deselected inputs of the root muxes.
set_case_analysis 0 [get_ports {core_clk fe_clk fec_clk}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macro_masters {fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64}
foreach master $macro_masters {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set data_inputs [get_ports {scan_in[*] in_valid in_sob in_pkt in_data[*] out_credit}]
set_input_delay {*}$tester -max 2000 $data_inputs
set_input_delay {*}$tester -min 0 $data_inputs
set_output_delay {*}$tester -max 2000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# RESETS
# The raw resets stay asynchronous in capture, where the tester holds them. They reach only the
# reset synchronizers, which assert at once and release on scan_clk. The FIFO halves' own
# synchronizers all run on scan_clk here, so the reset that passes between them is timed.
proc reset_cells {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} {
      error "no register matches $pattern"
    }
    lappend cells {*}$found
  }
  return $cells
}
set reset_ports [get_ports {core_rst_n fe_rst_n fec_rst_n}]
set reset_sync [reset_cells {
  u_core_reset.reset_stage*
  u_in_core_reset.sync_stage*
  u_in_fe_reset.sync_stage*
  u_out_core_reset.sync_stage*
  u_out_fec_reset.sync_stage*
}]
set_max_delay 300 -ignore_clock_latency -from $reset_ports -to $reset_sync
set_false_path -hold -from $reset_ports -to $reset_sync
