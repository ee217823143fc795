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
source [file join [file dirname [info script]] read_lefs.tcl]
read_def $out/final.def
set block [ord::get_db_block]
source [file join [file dirname [info script]] scene_modes.tcl]
note "input [file normalize $out/final.def], patch [file normalize $::env(FDE_PATCH)]"

# TIMING
set failing [state patched]

# DESIGN RULES
set markers [drc_markers $out/report.drc.rpt metal_drc]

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
