# Repair on extracted parasitics after detailed routing. The estimates before routing read the
# clock tree slower than extraction does, which left hold misses of up to 0.12 ns at both corners.
repair_routed_timing -hold_margin 0.05 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
