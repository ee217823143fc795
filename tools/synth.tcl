set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set top $::env(SYNTH_TOP)

# LIBRARIES
# The first file sets the time unit (ps). Only the LVT sequential library is read, so every
# flop and latch is LVT; the macros' typical views go last.
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach kind {AO INVBUF OA SIMPLE} {
    lappend libs [lindex [glob $nldm/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}
lappend libs $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro $::env(SYNTH_MACROS) {
  lappend libs $nldm/$macro.lib
}
read_liberty $libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin. The fractional sizes are barred as in the platform,
# to ease routing.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_layout_estimate -figures {leak_price 0.04}
flow_source $platform/setRC.tcl

# REGISTERS
# Every register of the RTL stays under its own name and polarity, so that the sign-off checks
# that pair registers with the RTL can follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(NUM_CORES)

# DESIGN
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# High effort keeps the better of two builds: on the RTL of commit 61df6a5 it gave 1.5% less
# cell area than medium (run r19-route), which brings starting utilization back under 56.5% of
# the fixed outline. The stages guide the equivalence checks and leave the netlist as it is.
file delete -force $::env(SYNTH_OUT)/stages
synthesize -effort high -stages $::env(SYNTH_OUT)/stages
report_results
report_cell_usage -flat > $::env(SYNTH_OUT)/synth_stat.txt
report_estimate -path_count 4 > $::env(SYNTH_OUT)/synth_estimate.txt
report_design_area > $::env(SYNTH_OUT)/synth_area.txt
write_netlist -flat $::env(SYNTH_OUT)/$top.v
