# LIBRARIES
set tag $::env(VIEW_TAG)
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

# VIEWS
puts "STEP netlist"
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_CELL)
puts "STEP spef"
read_spef $::env(VIEW_SPEF)
puts "STEP sdc"
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
puts "STEP checks"

# PARASITICS
# A driver without parasitics counts only where its net has a load (unused adder carries do not).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "parasitic annotation report not parsed"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "parasitic annotation report not parsed"
}
set loaded 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] || [llength [get_ports -quiet -of_objects $net]]} {
    incr loaded
    puts "UNANNOTATED [get_full_name $net]"
  }
}
puts "FIGURE unannotated_drivers $unannotated"
puts "FIGURE partially_annotated_drivers $partial"
puts "FIGURE loaded_nets_without_parasitics $loaded"

# UNCONSTRAINED ENDPOINTS
# An endpoint whose only source lies behind a cell that the constraints disable (the lockup
# latches in functional mode) is counted apart, since the mode intends it.
sta::redirect_string_begin
report_disabled_edges
set disabled_report [sta::redirect_string_end]
set disabled {}
foreach line [split $disabled_report "\n"] {
  if {[regexp {^(\S+) .* constraint$} $line -> cell]} {
    dict set disabled $cell 1
  }
}
proc behind_disabled {pin disabled} {
  for {set step 0} {$step < 64} {incr step} {
    # A port ends the search: the timer takes no port here, and nothing lies ahead of it.
    if {[catch {get_nets -quiet -of_objects $pin} net]} {
      return 0
    }
    if {$net eq "" || $net eq "NULL"} {
      return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    if {[catch {get_cells -of_objects $drivers} cell] || $cell eq ""} {
      return 0
    }
    if {[dict exists $disabled [get_full_name $cell]]} {
      return 1
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] != 1} {
      return 0
    }
    set pin $inputs
  }
  return 0
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
set endpoints {}
set counted -1
foreach line [split $setup_report "\n"] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> counted]} continue
  set name [string trim $line]
  if {$name ne "" && $counted >= 0} {
    lappend endpoints $name
  }
}
if {$counted < 0 && [string trim $setup_report] ne ""} {
  error "check_setup report not parsed: [string range $setup_report 0 200]"
}
if {$counted < 0} {
  set counted 0
}
if {$counted != [llength $endpoints]} {
  error "check_setup counted $counted unconstrained endpoints and listed [llength $endpoints]"
}

# Macros whose clock pins carry no clock in this mode: in shift scan_en closes every macro's
# clock gate, so their outputs hold and launch nothing. An endpoint whose every startpoint is
# such an output is counted apart too.
set held {}
foreach macro {fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64} {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name==$macro"] {
    set clocked 0
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==input"] {
      if {[get_property [get_lib_pins $macro/[get_property $pin lib_pin_name]] is_clock] &&
          [llength [get_property $pin clocks]]} {
        set clocked 1
      }
    }
    if {!$clocked} {
      dict set held [get_full_name $inst] 1
    }
  }
}
proc behind_held {pin held} {
  # Back through the logic to the sources; any port or register source ends the search.
  set pending [list $pin]
  set seen {}
  set found 0
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $current]
    if {$net eq "" || $net eq "NULL" || [llength [get_ports -quiet -of_objects $net]]} {
      return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $drivers]
    set name [get_full_name $cell]
    if {[dict exists $held $name]} {
      set found 1
      continue
    }
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[dict size $seen] > 2000} {
      return 0
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
    foreach input $inputs {
      if {[get_property $input is_register_clock]} {
        return 0
      }
    }
    lappend pending {*}$inputs
  }
  return $found
}

set intended 0
set held_ends 0
set unconstrained 0
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne "" && [behind_disabled $pin $disabled]} {
    incr intended
    puts "DISABLED $name"
  } elseif {$pin ne "" && [dict size $held] && [behind_held $pin $held]} {
    incr held_ends
    puts "HELD $name"
  } else {
    incr unconstrained
    puts "UNCONSTRAINED $name"
  }
}
puts "FIGURE disabled_cells [dict size $disabled]"
puts "FIGURE unconstrained_endpoints $unconstrained"
puts "FIGURE endpoints_behind_disabled_cells $intended"
puts "FIGURE held_macros [dict size $held]"
puts "FIGURE endpoints_behind_held_macros $held_ends"
puts "STEP done"
