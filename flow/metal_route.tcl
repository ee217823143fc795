set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}

read_def $::env(FDE_MO_DIR)/held.def

# ROUTE
# Only the changed nets are ordinary nets here, so only they are routed, on the layers that a
# metal-only change may alter.
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $::env(FDE_MO_DIR)/route_drc.rpt -verbose 1
write_def $::env(FDE_MO_DIR)/routed.def
