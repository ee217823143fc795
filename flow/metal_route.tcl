source [file join [file dirname [info script]] read_lefs.tcl]

read_def $::env(FDE_MO_DIR)/held.def

# ROUTE
# Only the changed nets are ordinary nets here, so only they are routed, on the layers that a
# metal-only change may alter.
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $::env(FDE_MO_DIR)/route_drc.rpt -verbose 1
write_def $::env(FDE_MO_DIR)/routed.def
