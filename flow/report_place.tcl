set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach file [lsort [glob $nldm/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*]] {
  read_liberty $file
}
foreach macro {fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64} {
  read_liberty $nldm/$macro.lib
}
read_db $::env(FDE_ODB)
read_sdc $::env(FDE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(FDE_REPORT)
set out [open $report w]

# SLACK BY CLOCK
foreach clock {core_clk fe_clk fec_clk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    puts $out [format "setup %-8s worst %8.1f ps" $clock [get_property [lindex $paths 0] slack]]
  } else {
    puts $out "setup $clock: no path"
  }
}
puts $out [format "setup all      tns %10.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold (slow)    worst %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# AREA
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $out [format "cells %d, cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%" \
  $count $cells $macros $core_area [expr {100 * ($cells + $macros) / $core_area}]]
close $out

# WORST PATHS
foreach clock {core_clk fe_clk fec_clk} {
  report_checks -path_group $clock -group_path_count 5 -format end >> $report
  report_checks -path_group $clock -fields {slew cap fanout input_pins} -digits 1 >> $report
}

# CONGESTION
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file [file rootname $report].congestion.rpt -verbose
