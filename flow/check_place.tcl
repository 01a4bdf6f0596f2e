# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or
# an unconnected supply. Reads the placed DEF in a session of its own.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set problems {}

# CONSTRAINTS
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend problems "constraint: $line"
  }
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints -multiple_clock -loops
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  lappend problems "timing setup: $messages"
}

# A register without a clock is allowed only where a tie cell holds its clock pin (the spares)
sta::redirect_string_begin
check_setup -verbose -no_clock
set messages [string trim [sta::redirect_string_end]]
set tied 0
foreach line [split $messages "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin]} {
    continue
  }
  lassign [split $pin /] inst_name pin_name
  set inst [$block findInst $inst_name]
  set driver ""
  if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL"} {
    foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if {[string match sg13g2_tie* $driver]} {
    incr tied
  } else {
    lappend problems "timing setup: unclocked register pin $pin"
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro [$inst getName] leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "grid $net: $message"
  }
}

foreach problem [lrange $problems 0 49] {
  puts "FAIL $problem"
}
if {[llength $problems]} {
  error "[llength $problems] problems in the placed design"
}
puts "placed design: constraints match, every endpoint is constrained, $tied tied register clock pins, macros legal, supplies connected"
