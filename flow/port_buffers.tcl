# Puts a buffer on every input port that still drives logic directly: the scan inputs, which are
# wired only by the stitch, and the ports under case analysis, which the flow's port buffering
# skips. Sign-off wants a buffer or a pad at every port that switches.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first_master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [$first_master getName]]} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port_buffer \
    -net_name port_buffer_net
  incr added
}
puts "ports: $added input ports buffered"
