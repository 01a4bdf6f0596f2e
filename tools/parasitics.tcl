# Wire values of the platform first, then the extraction rules, so that the router's estimates
# before routing foretell the extracted parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# The platform's via resistances are a tenth of the technology LEF's, which sign-off extracts
# with. The LEF's values (kilo-ohm a cut) keep the flow's routed repair on sign-off's wire.
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
