# SETTINGS
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set rules $platform/rcx_patterns.rules
set macros {fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64}
set corners {slow typical fast}
set setup_margin $::env(FDE_ECO_SETUP_MARGIN)
set hold_margin $::env(FDE_ECO_HOLD_MARGIN)
set started [clock seconds]
set report [open $::env(FDE_ECO_REPORT) w]

proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

# LIBRARIES
# Sign-off times SS, TT and FF, so the ECO repairs at all three, not only at the flow's two.
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                    SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
      lappend files($corner) $nldm/asap7sc7p5t_$name
    }
  }
  foreach macro $macros {
    lappend files($corner) $nldm/$macro.lib
  }
  foreach file $files($corner) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(FDE_ODB)
set_dont_use $::env(FDE_DONT_USE)

# MODES
# The test scenes are made before the test constraints are read. Read the other way round,
# the port budgets of shift and capture find no clock arrival and lose the tree's latency, so
# that every scan input seems to miss hold by about 180 ps at FF (run r12-correlation) and the
# repair would pad all of them.
set ::clock_tree_built 1
read_sdc -mode func $::env(FDE_SDC_FUNC)
set scenes $corners
foreach mode {shift capture} {
  set_mode $mode
  foreach corner $corners {
    define_scene ${corner}_$mode -mode $mode -liberty $files($corner)
    lappend scenes ${corner}_$mode
  }
  read_sdc -mode $mode $::env(FDE_SDC_[string toupper $mode])
}
foreach mode {capture shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# HELD NETS
# Every mode holds scan_en by case analysis, and the router's timer gives a held net no slew, so
# no repair saw the scan enable tree, which the sign-off's limit check reads all the same (341 ps
# against 320 ps at SS on the layout of commit 11ec268, run r38-spares). A mode without clocks or
# case analysis, with the ports driven as in the others, gives those nets to the limit repair.
set_mode drive
foreach corner $corners {
  define_scene ${corner}_drive -mode drive -liberty $files($corner)
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_mode func

# PARASITICS
proc extract {} {
  global rules
  extract_parasitics -ext_model_file $rules
  write_spef $::env(FDE_ECO_SPEF)
  read_spef $::env(FDE_ECO_SPEF)
}
source $platform/setRC.tcl
extract

# STATE
# Worst slack and ends under the margin for each scene, and the electrical limits broken.
proc state {label} {
  global scenes setup_margin hold_margin
  set failing 0
  foreach scene $scenes {
    set line [format "%-6s %-14s" $label $scene]
    foreach {side margin} [list max $setup_margin min $hold_margin] {
      set worst inf
      foreach end [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1] {
        set worst [expr {min($worst, [$end slack] * 1e12)}]
      }
      set under [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max $margin \
        -group_path_count 100000000 -endpoint_path_count 1]]
      append line [format "  %s worst %8.2f ps, %5d under %s ps" [dict get {max setup min hold} $side] $worst $under $margin]
      incr failing $under
    }
    note $line
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  note [format "%-6s electrical: %d slew, %d capacitance, %d fanout violations" $label $slew $capacitance $fanout]
  return [expr {$failing + $slew + $capacitance + $fanout}]
}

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
drt::check_drc -output_file $drc_report -marker_name eco_drc
set category [$block findMarkerCategory eco_drc]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
} elseif {[file exists $drc_report] && [file size $drc_report] == 0} {
  set markers 0
} else {
  error "eco: no result of the router's DRC check"
}
note "router DRC: $markers violations ($drc_report)"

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
