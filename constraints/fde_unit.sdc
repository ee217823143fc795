# CLOCKS
# A unit synthesized alone gets a clock on each clock port it has, at the period of the engine
# clock that drives it. clk_err is the core clock after the error-path gate.
set unit_clocks {}
foreach {port period uncertainty} {clk 1000.0 30 clk_err 1000.0 30 fe_clk 1204.7 36 fec_clk 1505.9 45} {
  if {[llength [get_ports -quiet $port]] > 0} {
    create_clock -name $port -period $period [get_ports $port]
    set_clock_uncertainty -setup $uncertainty [get_clocks $port]
    lappend unit_clocks $port
  }
}

# CROSSINGS
# The port sides of the FIFOs are asynchronous to the core clock.
foreach port {fe_clk fec_clk} {
  if {[lsearch $unit_clocks $port] >= 0} {
    set_clock_groups -asynchronous -group [get_clocks $port] -group [get_clocks clk]
  }
}

# PORTS
# The ports of a unit face registers of its neighbours, so they are timed as flops of the core
# clock that launch or capture at the clock edge.
set_input_delay 0 -clock clk [all_inputs]
set_output_delay 0 -clock clk [all_outputs]
