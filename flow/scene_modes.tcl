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
  write_spef $::spef
  read_spef $::spef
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

# DESIGN RULES
# The router's own check of the whole layout; a missing result is an error, never a zero.
proc drc_markers {report name} {
  drt::check_drc -output_file $report -marker_name $name
  set category [[ord::get_db_block] findMarkerCategory $name]
  if {$category ne "NULL"} {
    set markers [$category getMarkerCount]
  } elseif {[file exists $report] && [file size $report] == 0} {
    set markers 0
  } else {
    error "no result of the router's DRC check"
  }
  note "router DRC: $markers violations ($report)"
  return $markers
}
