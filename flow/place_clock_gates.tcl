# CLOCK GATES AT THEIR REGISTERS
# Global placement leaves a gate wherever its enable logic pulls it, on average about 160 um from
# the registers it clocks. Each gate is moved to the centroid of its loads, so that the gated
# tree stays short, and detailed placement then finds it a legal site nearby.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_count 0
set gate_moves {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst isFixed]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }

  set x_sum 0.0
  set y_sum 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr loads
  }
  if {!$loads} {
    continue
  }

  set box [$inst getBBox]
  set x [expr {round($x_sum / $loads - [$box getDX] / 2.0)}]
  set y [expr {round($y_sum / $loads - [$box getDY] / 2.0)}]
  lappend gate_moves [expr {hypot($x - [$box xMin], $y - [$box yMin]) / $dbu}]
  $inst setLocation $x $y
  incr gate_count
}

if {$gate_count} {
  puts [format "gates: %d clock gates moved to their registers' centroid, by %.1f um on average, %.1f um at most" \
    $gate_count [expr {[tcl::mathop::+ {*}$gate_moves] / $gate_count}] [tcl::mathfunc::max {*}$gate_moves]]
} else {
  puts "gates: no clock gate found"
}
