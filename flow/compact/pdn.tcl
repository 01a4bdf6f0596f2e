# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 ring and straps are the block's supply pins. TopMetal2 stays empty for the SoC.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths {5.0 5.0} -spacings {2.0 2.0} \
  -core_offsets {4.5 4.5}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRID
# Turned a quarter, each SRAM has its Metal4 VDD!, VDDARRAY! and VSS! pins running east to west
# at an 11.24 um pitch, VDD and VSS alternating. A Metal5 strap lies along each of them and meets
# the TopMetal1 straps above. The pin pattern is symmetric, so one offset serves R90 and R270.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 3.62 -pitch 11.24 -offset 4.665 \
  -starts_with POWER
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
