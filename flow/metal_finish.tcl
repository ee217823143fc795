# SETTINGS
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set rules $platform/rcx_patterns.rules
set macros {fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64}
set corners {slow typical fast}
set setup_margin 0
set hold_margin 0
set out $::env(FDE_MO_DIR)
set spef $out/fde_engine.spef
set report [open $out/report.txt w]

proc note {text} {
  puts "metal: $text"
  puts $::report $text
  flush $::report
}

# LAYOUT
# The spliced DEF is read with the libraries' views. Nothing is repaired here: a metal-only change
# has no cells to add, so the report only tells what the patch and its wires cost.
source [file join [file dirname [info script]] scene_libraries.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $out/final.def
set block [ord::get_db_block]
source [file join [file dirname [info script]] scene_modes.tcl]
note "input [file normalize $out/final.def], patch [file normalize $::env(FDE_PATCH)]"

# TIMING
set failing [state patched]

# DESIGN RULES
set drc_report $out/report.drc.rpt
drt::check_drc -output_file $drc_report -marker_name metal_drc
set category [$block findMarkerCategory metal_drc]
if {$category ne "NULL"} {
  set markers [$category getMarkerCount]
} elseif {[file exists $drc_report] && [file size $drc_report] == 0} {
  set markers 0
} else {
  error "metal: no result of the router's DRC check"
}
note "router DRC: $markers violations ($drc_report)"

# RESULTS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/fde_engine.v
write_db $out/fde_engine.odb
note [expr {$failing ? "status patched, with violations left" : "status patched"}]
close $report
exit [expr {$markers ? 1 : 0}]
