# Puts a buffer on every port that still meets logic directly: the scan ports, which are wired
# only by the stitch, the ports under case analysis, which the flow's port buffering skips, and
# the ports whose repeaters were just removed. Sign-off wants a buffer or a pad at every port that
# switches. Repair at the clock tree removed the buffer of ring_rst_n, which drives only three
# loads, so every port buffer is marked dont_touch.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster sg13g2_buf_2]
# An input that feeds the top of a rebuilt tree (scan_en, the resets) drives buffers far apart.
# A buf_2 there gave 0.88 ns transitions at the slow corner, over the design's 0.74 ns.
set tree_buffer_master [$db findMaster sg13g2_buf_8]

# A new buffer starts at the core edge beside its port, for legalization to move
proc place_beside_port {buffer bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$buffer getMaster]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# INPUTS
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set master [expr {[llength $loads] > 2 ? $tree_buffer_master : $buffer_master}]
  set buffer [odb::dbInst_create $block $master port_buffer_$name]
  set load_net [odb::dbNet_create $block port_buffer_net_$name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  $buffer setDoNotTouch 1
  place_beside_port $buffer $bterm
  incr added
}

# OUTPUTS
# A new buffer drives the port alone
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set port_net [odb::dbNet_create $block port_buffer_net_$name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  $buffer setDoNotTouch 1
  place_beside_port $buffer $bterm
  incr added
}
global_connect
puts "ports: $added ports buffered"
