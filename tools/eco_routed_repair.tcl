# Repair of the ECO's own nets on extracted parasitics after detailed routing. The router routes
# each round's changes and undoes a round that loses. Late long nets keep their layers
# (-skip_layers), since moving them would reroute wires of release 1.0 that lie in their way.
repair_routed_timing -skip_layers -all_gains -setup_margin $::env(ECO_ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ECO_ROUTED_HOLD_MARGIN) \
  -design_args [list -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)] \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
