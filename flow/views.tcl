set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner $::env(FDE_CORNER)
set views $::env(FDE_VIEWS)
set tag [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
# One corner a session, so that the timing model carries this corner's clock-to-output.
foreach file [lsort [glob $nldm/asap7sc7p5t_*_*VT_${tag}_nldm_2*.lib*]] {
  read_liberty $file
}
foreach macro {fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64} {
  read_liberty $nldm/$macro.lib
}
read_db $::env(FDE_ODB)

# PARASITICS
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/fde_engine.$corner.spef
read_spef $views/fde_engine.$corner.spef

# TIMING MODEL
# The constraints here lack the driving cells of the slow library, which a parent supplies.
set ::clock_tree_built 1
read_sdc $::env(FDE_SDC_DIR)/fde_engine.func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name fde_engine_$corner $views/fde_engine.$corner.lib

# SLOW SESSION ONLY
if {$corner eq "slow"} {
  write_abstract_lef $views/fde_engine.lef
  write_verilog $views/fde_engine.v
  write_sdc -no_timestamp $views/fde_engine.func.resolved.sdc
  read_sdc -mode shift $::env(FDE_SDC_DIR)/fde_engine.shift.sdc
  set_mode shift
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/fde_engine.shift.resolved.sdc
}
