# DESIGN
set side $::env(VIEW_SIDE)
set tag $::env(VIEW_TAG)
if {$side eq "block"} {
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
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
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(VIEW_CELL)
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
} else {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_NETLIST)
  link_design fde_parent
  read_sdc $::env(VIEW_SDC)
}

# COMMON CONSTRAINTS
# Both sides see the same clocks at their ports, no uncertainty and zero port budgets, so that the
# slack at a port gives its requirement or its clock-to-output directly.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set ports {}
set file [open $::env(VIEW_PORTS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line name clock
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] $port
  } else {
    set_output_delay 0 -clock [get_clocks $clock] $port
  }
  lappend ports $port
}
close $file

# Ports whose paths may end at registers of several clocks are timed against each clock apart,
# because the view gives them an arc for each.
set arc_ports {}
if {[info exists ::env(VIEW_ARC_PORTS)]} {
  set file [open $::env(VIEW_ARC_PORTS)]
  foreach name [split [string trim [read $file]]] {
    lappend arc_ports [get_ports $name]
  }
  close $file
}

# FIGURES
# Recovery and removal checks come in a path group of their own (asynchronous), so the worst
# path is taken over every group.
proc worst_slack {port clock delay} {
  set paths [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return INF
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc arc_figures {ports slew} {
  foreach clock [all_clocks] {
    foreach port $ports {
      unset_input_delay $port
      set_input_delay 0 -clock $clock $port
    }
    foreach port $ports {
      puts "ARC $slew [get_full_name $port] [get_name $clock] [worst_slack $port $clock max] [worst_slack $port $clock min]"
    }
  }
}

proc clock_figures {side slew label} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$side eq "block"} {
      # The lockup latches carry shift data alone, and the functional timing model leaves them
      # out of its clock tree tables (run r31-levers), so the functional clocks leave them out
      # too. scan_clk keeps them.
      set sinks {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        if {$name ne "scan_clk" && [string match scan_lockup_* [get_name [get_cells -of_objects $pin]]]} continue
        lappend sinks $pin
      }
      if {![llength $sinks]} continue
      set late [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
      set early [tcl::mathfunc::min {*}[lmap pin $sinks {get_property $pin arrival_min_rise}]]
      puts "$label $slew $name $early $late [llength $sinks]"
    } else {
      sta::redirect_string_begin
      report_clock_latency -include_internal_latency -clocks $clock -digits 4
      set text [sta::redirect_string_end]
      if {[regexp {rise -> rise\n(?:.*\n)*?\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n} $text -> early late]} {
        puts "$label $slew $name $early $late 1"
      }
    }
  }
}
foreach slew $::env(VIEW_SLEWS) {
  set_input_transition $slew [all_inputs]
  foreach port $ports {
    puts "PORT $slew [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
  }
  arc_figures $arc_ports $slew
  clock_figures $side $slew CLOCK
}

# INSERTION WITHOUT DERATES
# The parent's timer applies no derate to the model's clock tree paths, so the block's insertion is
# also read without its derates; the derated figures above are printed for comparison.
if {$side eq "block"} {
  unset_timing_derate
  foreach slew $::env(VIEW_SLEWS) {
    set_input_transition $slew [all_inputs]
    clock_figures $side $slew NOMINAL
  }
}
puts "STEP done"
