# LAYOUT
# The routed layout with its parasitics, timed at one corner in the mode of OWN_SDC.
source [file join [file dirname [info script]] read_corner.tcl]
read_def $::env(OWN_DEF)
read_spef $::env(OWN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]
