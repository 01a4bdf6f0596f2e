# SRAM CLOCK ADVANCE
# The SRAM clock pins must see the clock 1.1 to 1.3 ns before the flops. The SRAM read then has
# room at 7.40 ns, and the SRAM input hold (up to 1.0 ns at the slow corner) is covered without
# hold cells. A_BIST_CLK shares the net of A_CLK. The latency is given here for the tree to build
# as skew. Asked for 1.2 ns, the tree gave 1.10 ns on one placement, because it takes the pins
# from whole levels, so 1.25 ns is asked.
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
if {[llength $srams] != 8} {
  error "found [llength $srams] SRAMs, expected 8"
}
set_clock_latency -1.25 [get_pins -of_objects $srams -filter "name == A_CLK || name == A_BIST_CLK"]
