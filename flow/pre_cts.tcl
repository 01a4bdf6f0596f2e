# SRAM CLOCK ADVANCE
# The SRAM clock pins must see the clock 1.1 to 1.3 ns before the flops. The SRAM read then has
# room at 7.40 ns, and the SRAM input hold (up to 1.0 ns at the slow corner) is covered without
# hold cells. A_BIST_CLK shares the net of A_CLK. The latency is given here for the tree to build
# as skew. The tree takes the pins from whole levels, so what it gives moves by level: asked for
# 1.25 ns it gave 1.26 to 1.28 ns on the final layout's parasitics and 14 levels, asked for 1.15 ns
# it gave 1.12 to 1.14 ns before routing and one level and 15 buffers fewer, and asked for 1.2 ns
# it gave 220 buffers more.
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
if {[llength $srams] != 8} {
  error "found [llength $srams] SRAMs, expected 8"
}
set_clock_latency -1.15 [get_pins -of_objects $srams -filter "name == A_CLK || name == A_BIST_CLK"]
