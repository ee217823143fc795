# laypnr times the inputs of a gate that share one net as switching together, while the sign-off's
# OpenSTA takes them one by one. The timing views follow the sign-off: at the root clock muxes
# (OA222, two inputs on each clock) and the AO32 cells with a doubled input at in_data, the joint
# reading made the hold requirement at the ports up to 19 ps larger at SS.
set_joint_inputs 0
