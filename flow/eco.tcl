# SETTINGS
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set rules $platform/rcx_patterns.rules
set macros {fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64}
set corners {slow typical fast}
set setup_margin $::env(FDE_ECO_SETUP_MARGIN)
set hold_margin $::env(FDE_ECO_HOLD_MARGIN)
set spef $::env(FDE_ECO_SPEF)
set started [clock seconds]
set report [open $::env(FDE_ECO_REPORT) w]

proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

source [file join [file dirname [info script]] scene_libraries.tcl]
read_db $::env(FDE_ODB)
set_dont_use $::env(FDE_DONT_USE)
source [file join [file dirname [info script]] scene_modes.tcl]

proc layout_counts {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr cells
    }
  }
  return $cells
}


note "input [file normalize $::env(FDE_ODB)], setup margin $setup_margin ps, hold margin $hold_margin ps"
set failing [state before]
if {$failing == 0} {
  note "no violation at any corner or mode: the layout passes through unchanged"
  note "status pass-through"
  close $report
  exit 0
}

# WIRES BEFORE
# Each net's wire is kept by its length and shape count, to find the nets that the ECO rerouted.
set block [ord::get_db_block]
set wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires [$net getName] [list [$wire getLength] [$wire count]]
  }
}
set cells_before [layout_counts]
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict set fillers [$master getName] 1
  }
}

# REPAIR
# Fillers make room for the new cells and are laid again after routing. The tools' make include
# may name a repair of the router's own (FDE_ECO_REPAIR_TCL); without one, a plain round of
# repair, incremental global routing and detailed routing runs.
remove_fillers
if {[info exists ::env(FDE_ECO_REPAIR_TCL)] && $::env(FDE_ECO_REPAIR_TCL) ne ""} {
  source $::env(FDE_ECO_REPAIR_TCL)
} else {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [lmap iterm [$inst getITerms] {$iterm getNet}]]
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  # A net keeps its wire only where none of its cells moved and its pins stayed.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    if {![dict exists $places $name] || [dict get $places $name] ne [list [$inst getLocation] $nets]} {
      foreach net $nets {
        if {$net ne "NULL"} { dict set touched [$net getName] $net }
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7
}
filler_placement [dict keys $fillers]
global_connect
check_placement

# WIRES AFTER
set rerouted 0
set new 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $wires $name]} {
    incr new
  } elseif {[dict get $wires $name] ne [list [$wire getLength] [$wire count]]} {
    incr rerouted
  }
}
note "nets: $rerouted rerouted, $new new, of [llength [$block getNets]]"
note "cells: [expr {[layout_counts] - $cells_before}] added ([layout_counts] without fillers and taps)"

# DESIGN RULES
set drc_report [file rootname $::env(FDE_ECO_REPORT)].drc.rpt
set markers [drc_markers $drc_report eco_drc]

# TIMING AFTER
extract
set failing [state after]
note "run time [expr {[clock seconds] - $started}] s"
write_db $::env(FDE_ECO_ODB)
if {$markers} {
  note "status drc"
  close $report
  exit 1
}
note [expr {$failing ? "status repaired, with violations left" : "status repaired"}]
close $report
