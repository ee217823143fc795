# REPAIR
# Each round routes the changed nets, extracts again and is taken back if it loses.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rules]
