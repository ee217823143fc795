# SETTINGS
set tag SS
set count [expr {[info exists ::env(SETUP_PATHS)] ? $::env(SETUP_PATHS) : 400}]

source [file join [file dirname [info script]] read_corner.tcl]

# DESIGN
# A stage before routing has no SPEF and is timed on wires estimated from placement.
read_def $::env(SETUP_DEF)
set ::clock_tree_built 1
read_sdc $::env(SETUP_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SETUP_SPEF)]} {
  read_spef $::env(SETUP_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# PATHS
report_worst_slack -max -digits 2
report_checks -path_delay max -path_group core_clk -group_path_count $count -endpoint_path_count 1 \
  -format full -digits 2
