# REPAIR
# Each round routes the changed nets, extracts again and is taken back if it loses. Hold is
# padded only at the ends under the margin: without -hold_missed_only the repair also raised ends
# that already met it, and put 1,439 buffers on the layout of run r29-release for two ends under
# 8 ps at FF in shift (2 buffers with it, run r31-levers).
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rules] -hold_args {-hold_missed_only}
