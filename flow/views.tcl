set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner $::env(FDE_CORNER)
set views $::env(FDE_VIEWS)
# Every view is named after the cell that it hands off, while the database keeps the layout's top
# name. The timing models are written under the cell's name; the abstract, netlist, parasitics and
# constraints are written under the top's name, which make renames once the sessions are done.
set view_cell $::env(FDE_VIEW_CELL)
set tag [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
# One corner a session, so that the timing model carries this corner's clock-to-output. The files
# are named one by one: a pattern also takes the later SIMPLE_RVT release at FF, whose delays then
# replace those of the release that the layout was timed with.
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$file
  }
}
foreach macro {fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64} {
  read_liberty $nldm/$macro.lib
}
read_db $::env(FDE_ODB)

# TIMER
# The router's settings that make its timer read the gates as the sign-off's timer does, so that
# the views agree with the sign-off.
source $::env(FDE_TIMER_TCL)

# PARASITICS
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$view_cell.$corner.spef
read_spef $views/$view_cell.$corner.spef

# FUNCTION: TIMING MODEL
# The constraints here lack the driving cells of the slow library, which a parent supplies.
set ::clock_tree_built 1
read_sdc $::env(FDE_SDC_DIR)/fde_engine.func.sdc
set_propagated_clock [all_clocks]
write_timing_model -cell_name $view_cell -library_name ${view_cell}_$corner \
  $views/$view_cell.$corner.lib

# RESET ARRIVALS
# The raw resets carry no input delay, so an open timer leaves the 300 ps bound from them to the
# first stage of each FIFO's core-half synchronizer untimed, and the stage unconstrained. The
# handed-off constraints give each reset port an arrival at the edge of its own clock, to which
# the bound applies. The timing models are written without them.
proc reset_arrivals {pairs} {
  foreach {port clock} $pairs {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  }
}

# SLOW SESSION: ABSTRACT, NETLIST, FUNCTIONAL CONSTRAINTS
if {$corner eq "slow"} {
  # The router's abstract is closed on M1 to M7 afterwards, outside this session.
  write_abstract_lef $views/$view_cell.lef

  # Fill, decap and tap cells have neither a timing view nor a signal pin, so the netlist leaves
  # them out like the netlist of the final stage.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals [lsearch -all -exact [lmap term [$master getMTerms] {$term getSigType}] SIGNAL]
      if {![llength $signals] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$view_cell.v

  # Every handed-off SDC is the written one, since the sources call a helper of the sign-off
  # machine.
  reset_arrivals {core_rst_n core_clk fe_rst_n fe_clk fec_rst_n fec_clk}
  write_sdc -no_timestamp $views/$view_cell.func.resolved.sdc
}

# SHIFT
# Reading the shift constraints as a mode of their own drops those of the functional mode.
read_sdc -mode shift $::env(FDE_SDC_DIR)/fde_engine.shift.sdc
set_mode shift
set_propagated_clock [all_clocks]

# SHIFT: CLOCK GATES
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which then leaves every
# register behind it untimed, although the gate is open. The handed-off shift constraints
# therefore hold scan_en at the loads beside the path from the port to each gate's SE, with the
# value that the port gives there, so that every other pin keeps the constant of the mode. The
# path itself and SE are left free, and scan_en gets the tester's budget of the other scan
# inputs, so that SE is timed against the gate's clock.
set gates [get_cells -quiet -filter "ref_name=~ICG*" *]
set path_pins {}
set free_nets {}
foreach gate $gates {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name==SE"]

  # The macros' gates have SE tied low, so they pass edges on their enable alone.
  set tie [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {$tie ne "" && [string match TIELO* [get_property [get_cells -of_objects $tie] ref_name]]} continue
  set links {}
  while 1 {
    lappend path_pins [get_full_name $pin]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set pin [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $pin] != 1} {
      error "SE of [get_full_name $gate] is driven through [get_full_name $cell], not a buffer or inverter"
    }
    lappend links [list $net [string match INV* [get_property $cell ref_name]]]
  }
  if {[get_full_name $net] ne "scan_en"} {
    error "SE of [get_full_name $gate] comes from [get_full_name $net], not scan_en"
  }
  set value 1
  dict set free_nets scan_en 1
  foreach link [lreverse $links] {
    lassign $link net inverts
    set value [expr {$inverts ? !$value : $value}]
    dict set free_nets [get_full_name $net] $value
  }
}
if {[llength $gates]} {
  unset_case_analysis [get_ports scan_en]
  dict for {name value} $free_nets {
    foreach load [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"] {
      if {[get_full_name $load] ni $path_pins} {
        set_case_analysis $value $load
      }
    }
  }
  set tester [at_mean_arrival scan_clk]
  set_input_delay {*}$tester -max 2000 [get_ports scan_en]
  set_input_delay {*}$tester -min 0 [get_ports scan_en]
}

# SHIFT: TIMING MODEL
# scan_clk reaches all three trees through the root muxes in this mode only, so its clock tree
# tables come from a model of its own.
write_timing_model -cell_name $view_cell -library_name ${view_cell}_${corner}_shift \
  $views/$view_cell.$corner.shift.lib

# SLOW SESSION: SHIFT CONSTRAINTS
if {$corner eq "slow"} {
  reset_arrivals {core_rst_n scan_clk fe_rst_n scan_clk fec_rst_n scan_clk}
  write_sdc -no_timestamp $views/$view_cell.shift.resolved.sdc
}

# CAPTURE
# scan_en is 0 here, so every clock gate passes edges on its functional enable as in the
# functional mode, and the shift mode's handling of SE is not needed.
read_sdc -mode capture $::env(FDE_SDC_DIR)/fde_engine.capture.sdc
set_mode capture
set_propagated_clock [all_clocks]
write_timing_model -cell_name $view_cell -library_name ${view_cell}_${corner}_capture \
  $views/$view_cell.$corner.capture.lib

# SLOW SESSION: CAPTURE CONSTRAINTS
if {$corner eq "slow"} {
  reset_arrivals {core_rst_n scan_clk fe_rst_n scan_clk fec_rst_n scan_clk}
  write_sdc -no_timestamp $views/$view_cell.capture.resolved.sdc
  foreach mode {func shift capture} {
    file copy -force $views/$view_cell.$mode.resolved.sdc $views/$view_cell.$mode.sdc
  }
}
