# Wire values of the platform first, then the extraction rules, so that the router's estimates
# before routing foretell the extracted parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
