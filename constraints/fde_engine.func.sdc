# CLOCKS
create_clock -name core_clk -period 1000.0 [get_ports core_clk]
create_clock -name fe_clk -period 1204.7 [get_ports fe_clk]
create_clock -name fec_clk -period 1505.9 [get_ports fec_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 36 [get_clocks fe_clk]
set_clock_uncertainty -setup 45 [get_clocks fec_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fe_clk fec_clk}]

# MODE
# The root muxes pass the functional clocks only while test_mode is 0.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The test clock and the scan inputs reach only deselected mux inputs while test_mode and
# scan_en are 0, so no functional value depends on them.
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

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

# input port (fe_clk)
set fe_side [at_mean_arrival fe_clk]
set fe_inputs [get_ports {in_valid in_sob in_pkt in_data[*]}]
set_input_delay {*}$fe_side -max 600 $fe_inputs
set_input_delay {*}$fe_side -min 0 $fe_inputs
set_output_delay {*}$fe_side -max 550 [get_ports in_ready]
set_output_delay {*}$fe_side -min 0 [get_ports in_ready]

# output port (fec_clk)
set fec_side [at_mean_arrival fec_clk]
set_input_delay {*}$fec_side -max 600 [get_ports out_credit]
set_input_delay {*}$fec_side -min 0 [get_ports out_credit]
set fec_outputs [get_ports {out_valid out_sob out_status out_data[*] out_link_up}]
set_output_delay {*}$fec_side -max 680 $fec_outputs
set_output_delay {*}$fec_side -min 0 $fec_outputs

# CLOCK CROSSINGS
# The launch registers of each crossing and the first stages of its synchronizer, by name. A
# query that finds nothing stops the file, so a renamed register cannot drop its bound.
proc crossing_cells {patterns} {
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
set crossing_launch [crossing_cells {
  u_inbuf.write_gray*
  u_inbuf.read_gray*
  u_inbuf.error_toggle*
  u_outbuf.write_gray*
  u_outbuf.read_gray*
  u_outbuf.credit_gray*
}]
set crossing_capture [crossing_cells {
  u_inbuf.u_write_sync.sync_stage1*
  u_inbuf.u_read_sync.sync_stage1*
  u_inbuf.u_error_sync.sync_stage1*
  u_outbuf.u_write_sync.sync_stage1*
  u_outbuf.u_read_sync.sync_stage1*
  u_outbuf.u_credit_sync.sync_stage1*
}]
# The Gray pointers, the credit total and the framing-error event cross between asynchronous
# clocks into two-flop synchronizers. The path is held to 300 ps without the trees so that the
# bits of one bus stay within the skew that the plan allows, and hold has no meaning across
# unrelated clocks.
set_max_delay 300 -ignore_clock_latency -from $crossing_launch -to $crossing_capture
set_false_path -hold -from $crossing_launch -to $crossing_capture

# SCAN
# The lockup latches between clock trees carry only shift data. Their arcs are off in functional
# mode, since the scan inputs of the flops keep unconditional timing arcs while scan_en holds
# the scan muxes.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_disable_timing $lockups
}

# RESETS
# The raw resets are asynchronous to every clock. They reach only the clears of the reset
# synchronizers and the first stage of the synchronizer that brings each port reset into the core
# half of its FIFO, so the path is bounded like a crossing.
set reset_ports [get_ports {core_rst_n fe_rst_n fec_rst_n}]
set reset_sync [crossing_cells {
  u_core_reset.reset_stage*
  u_in_core_reset.sync_stage*
  u_in_fe_reset.sync_stage*
  u_out_core_reset.sync_stage*
  u_out_fec_reset.sync_stage*
}]
set_max_delay 300 -ignore_clock_latency -from $reset_ports -to $reset_sync
set_false_path -hold -from $reset_ports -to $reset_sync
# The reset of each FIFO's core half enters the synchronizer of its port half, a one-bit
# crossing to fe_clk or fec_clk. Each synchronized reset then clears its own half on its own
# clock, and that recovery and removal are timed.
set reset_launch [crossing_cells {
  u_in_core_reset.sync_stage2*
  u_out_core_reset.sync_stage2*
}]
set reset_capture [crossing_cells {
  u_in_fe_reset.sync_stage1*
  u_out_fec_reset.sync_stage1*
}]
set_max_delay 300 -ignore_clock_latency -from $reset_launch -to $reset_capture
set_false_path -hold -from $reset_launch -to $reset_capture
