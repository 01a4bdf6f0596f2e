set ::eco_sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set ::eco_fanout 8
set ::eco_tree_master sg13g2_buf_4
set ::eco_centroid_pins 24

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_dbu {} {
  return [[eco_block] getDbUnitsPerMicron]
}

proc eco_um {dbu} {
  return [format %.2f [expr {double($dbu) / [eco_dbu]}]]
}

proc eco_note {text} {
  puts "eco: $text"
}

# LIBRARIES AND CONSTRAINTS
# Both corners, as in the layout flow
proc eco_read_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(LIB_FILES_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
}

# The flow's wire values, then the via resistance of the technology LEF, which sign-off extracts
# with and the platform's values cut to a tenth
proc eco_read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $::env(LAYER_PARASITICS_FILE)
  eco_lef_via_resistance
}

proc eco_lef_via_resistance {} {
  set layer ""
  set cut 0
  set stream [open $::env(TECH_LEF)]
  foreach line [split [read $stream] "\n"] {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set cut 0 }
      TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
      RESISTANCE {
        if {$cut && [string match *Via* $layer]} {
          set_layer_rc -via $layer -resistance [expr {[lindex $words 1] / 1000.0}]
        }
      }
    }
  }
  close $stream
}

# START MAP
# Release 1.0 less its fill: each instance with its place, and the pins of each net
proc eco_write_start_map {folder} {
  set block [eco_block]
  set stream [open $folder/start_insts.txt w]
  foreach inst [$block getInsts] {
    puts $stream [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  close $stream
  set stream [open $folder/start_nets.txt w]
  foreach net [$block getNets] {
    puts $stream [list [$net getName] {*}[eco_net_pins $net]]
  }
  close $stream
  set stream [open $folder/start_wires.txt w]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      puts $stream [list [$net getName] [[$net getWire] getLength]]
    }
  }
  close $stream
}

proc eco_read_start_wires {} {
  set ::eco_start_wires [dict create]
  set stream [open $::env(ECO_START_WIRES)]
  while {[gets $stream line] >= 0} {
    dict set ::eco_start_wires {*}$line
  }
  close $stream
}

proc eco_read_start_map {} {
  set ::eco_start [dict create]
  set stream [open $::env(ECO_START_INSTS)]
  while {[gets $stream line] >= 0} {
    dict set ::eco_start [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
}

proc eco_read_start_nets {} {
  set ::eco_start_nets [dict create]
  set stream [open $::env(ECO_START_NETS)]
  while {[gets $stream line] >= 0} {
    dict set ::eco_start_nets [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
}

proc eco_is_start {inst} {
  return [dict exists $::eco_start [$inst getName]]
}

# Pins of a net as inst/pin@x,y, sorted
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}

# NETS AND PINS
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# Database form of a name: brackets escaped, as release 1.0 writes them, so that the netlist
# keeps each name whole and does not read a bracket as a bit of a bus
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc eco_find_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc eco_find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_net {name {create 0}} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL" && $create} {
    set net [odb::dbNet_create [eco_block] $name]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# The reset and scan enable trees of release 1.0 are dont_touch, which bars any connection: the
# mark comes off for the change and goes back on after it.
proc eco_reconnect {term net} {
  set old [$term getNet]
  set held {}
  foreach object [list $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Centre of a pin, or the estimate for an unplaced cell
proc eco_pin_xy {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::eco_where [$inst getName]]} {
    return [dict get $::eco_where [$inst getName]]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_is_placed {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# LOCATION ESTIMATES
# An unplaced cell starts at the centroid of the pins that it shares a net with, placed ones
# first and estimated ones in later rounds. Nets of more than 24 pins (trees, clocks) are left out.
set ::eco_where [dict create]

proc eco_estimate {insts} {
  set pending [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
  for {set round 0} {$round < 16 && [llength $pending]} {incr round} {
    set later {}
    set found {}
    foreach inst $pending {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $::eco_centroid_pins} {
          continue
        }
        foreach other $pins {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[eco_is_placed $neighbour] || [dict exists $::eco_where [$neighbour getName]]} {
            lassign [eco_pin_xy $other] x y
            lappend xs $x
            lappend ys $y
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs]} {
        lappend found [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      } else {
        lappend later $inst
      }
    }
    # Estimates count from the next round, so the order of the cells doesn't matter
    foreach {name xy} $found {
      dict set ::eco_where $name $xy
    }
    set pending $later
  }

  # A cell with no neighbour at all (a register whose inputs are all classes) joins the other
  # new cells of its own module
  set later {}
  foreach inst $pending {
    set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
    set xs {}
    set ys {}
    dict for {name xy} $::eco_where {
      if {$prefix ne "" && [string first $prefix $name] == 0} {
        lappend xs [lindex $xy 0]
        lappend ys [lindex $xy 1]
      }
    }
    if {[llength $xs]} {
      dict set ::eco_where [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    } else {
      lappend later $inst
    }
  }
  set pending $later
  if {[llength $pending]} {
    error "[llength $pending] instances have no placed neighbour, such as [[lindex $pending 0] getName]"
  }
}

# EQUIVALENCE CLASSES
# A pin of a class takes the class net whose driver is nearest and has a free load, within
# ECO_CLASS_REACH um. Farther than that, a buffer next to the pin is hung on the nearest such net
# and takes the later pins around it. A constant gets a tie cell of its own beside the pin.
proc eco_read_classes {} {
  set ::eco_class_nets [dict create]
  set ::eco_class_constant [dict create]
  foreach class [dict get $::patch classes] {
    set id [dict get $class id]
    set constant [dict get $class constant]
    if {$constant ne "" && $constant ne "null"} {
      dict set ::eco_class_constant $id $constant
      continue
    }
    set nets {}
    foreach name [dict get $class nets] {
      set net [[eco_block] findNet $name]
      if {$net ne "NULL" && [eco_driver $net] ne ""} {
        lappend nets $net
      }
    }
    if {![llength $nets]} {
      error "class $id has no driven net in the database"
    }
    dict set ::eco_class_nets $id $nets
  }
}

set ::eco_class_buffers 0
set ::eco_ties 0

# First index at which both the cell and the net name are free, as earlier stages used some
proc eco_free_index {cell_prefix net_prefix} {
  set index 0
  while {[[eco_block] findInst $cell_prefix$index] ne "NULL" || [[eco_block] findNet $net_prefix$index] ne "NULL"} {
    incr index
  }
  return $index
}

proc eco_connect_class {iterm id} {
  set block [eco_block]
  set xy [eco_pin_xy $iterm]
  if {[dict exists $::eco_class_constant $id]} {
    set high [expr {[dict get $::eco_class_constant $id] ? 1 : 0}]
    set master [[ord::get_db] findMaster [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set index [eco_free_index eco_tie_ eco_tie_net_]
    set tie [odb::dbInst_create $block $master "eco_tie_$index"]
    set net [odb::dbNet_create $block "eco_tie_net_$index"]
    [$tie findITerm [expr {$high ? "L_HI" : "L_LO"}]] connect $net
    eco_reconnect $iterm $net
    dict set ::eco_where [$tie getName] $xy
    incr ::eco_ties
    return $net
  }
  if {![dict exists $::eco_class_nets $id]} {
    error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] names the unknown class $id"
  }
  set reach [expr {$::env(ECO_CLASS_REACH) * [eco_dbu]}]
  set best ""
  set best_distance 1e18
  foreach net [dict get $::eco_class_nets $id] {
    if {[eco_load_count $net] >= $::eco_fanout} {
      continue
    }
    set distance [eco_distance $xy [eco_pin_xy [eco_driver $net]]]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "class $id has no net with a free load"
  }
  if {$best_distance > $reach} {
    set index [eco_free_index eco_tree_buffer_ eco_tree_net_]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_tree_master] "eco_tree_buffer_$index"]
    set net [odb::dbNet_create $block "eco_tree_net_$index"]
    eco_reconnect [$buffer findITerm A] $best
    [$buffer findITerm X] connect $net
    dict set ::eco_where [$buffer getName] $xy
    dict lappend ::eco_class_nets $id $net
    incr ::eco_class_buffers
    set best $net
  }
  eco_reconnect $iterm $best
  return $best
}

# Nets of the buffer tree behind the scan_en port, its own net left out
proc eco_scan_enable_nets {} {
  set nets {}
  set pending [[[eco_block] findBTerm scan_en] getNet]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return [lrange $nets 1 end]
}

# PATCH
proc eco_read_patch {} {
  source $::env(ECO_PATCH_TCL)
  set ::eco_clock_loads [dict create]
  foreach load [dict get $::patch clock_loads] {
    dict set ::eco_clock_loads "[dict get $load inst]/[dict get $load pin]" [dict get $load clock]
  }
}

proc eco_is_class {value} {
  return [expr {[llength $value] == 2 && [lindex $value 0] eq "class"}]
}

# REPAIR BOUNDS
# Only nets that the change made or touched may take buffers, and after routing also those that
# the router laid anew around the new wires, some of them longer than the capacitance limit
# allows. Those include the reset and scan enable tree nets that took class pins, which release
# 1.0 marked dont_touch. Every cell of release 1.0, every other net and the clock nets are
# dont_touch for a repair. The marks to put back afterwards are returned, as object and mark.
proc eco_hold_for_repair {} {
  set marks {}
  set touched 0
  foreach net [[eco_block] getNets] {
    set name [$net getName]
    set open [expr {![dict exists $::eco_start_nets $name] || [dict get $::eco_start_nets $name] ne [eco_net_pins $net]}]
    if {!$open && [info exists ::eco_start_wires] && [dict exists $::eco_start_wires $name] && [$net getWire] ne "NULL"} {
      set open [expr {[[$net getWire] getLength] != [dict get $::eco_start_wires $name]}]
    }
    set open [expr {$open && [$net getSigType] eq "SIGNAL"}]
    if {$open != ![$net isDoNotTouch]} {
      lappend marks $net [$net isDoNotTouch]
      $net setDoNotTouch [expr {!$open}]
    }
    incr touched $open
  }
  foreach inst [[eco_block] getInsts] {
    if {[eco_is_start $inst] && ![$inst isDoNotTouch]} {
      lappend marks $inst 0
      $inst setDoNotTouch 1
    }
  }
  eco_note "$touched new or touched signal nets are open to repair"
  return $marks
}

proc eco_figures {when} {
  foreach corner {slow fast} {
    eco_note "$when: $corner setup WNS [format %.3f [sta::worst_slack -max -scene $corner]] ns,\
      hold WNS [format %.3f [sta::worst_slack -min -scene $corner]] ns"
  }
  eco_note "$when: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
    [sta::max_fanout_violation_count] fanout violations"
}

# Placed cells LOCKED, since a repair's own legalization shifts the neighbours of its buffers
proc eco_lock_placed {} {
  set locked {}
  foreach inst [[eco_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# LEGALIZATION
# Only the instances in MOVABLE may move: every other placed instance is LOCKED around the
# detailed placement and gets its own status back after it, so FIRM registers stay FIRM.
proc eco_legalize {movable} {
  set block [eco_block]
  set free [dict create]
  foreach inst $movable {
    dict set free [$inst getName] 1
    if {![eco_is_placed $inst]} {
      set name [$inst getName]
      if {![dict exists $::eco_where $name]} {
        error "$name has no location"
      }
      $inst setLocation {*}[dict get $::eco_where $name]
      $inst setPlacementStatus PLACED
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst $movable {
    set name [$inst getName]
    if {[dict exists $::eco_where $name]} {
      lappend moved [eco_distance [dict get $::eco_where $name] [$inst getLocation]]
      dict unset ::eco_where $name
    }
  }
  if {[llength $moved]} {
    eco_note "legalized [llength $movable] cells, [eco_um [tcl::mathfunc::max {*}$moved]] um at most from their start"
  }
  check_placement
}

# Release 1.0 cells in place, with their masters
proc eco_check_start {} {
  set block [eco_block]
  set moved 0
  dict for {name entry} $::eco_start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $entry master x y orient status
    if {[[$inst getMaster] getName] ne $master} {
      puts "FAIL $name is now [[$inst getMaster] getName], was $master"
      incr moved
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      puts "FAIL $name moved from $x $y $orient to [$inst getLocation] [$inst getOrient]"
      incr moved
    } elseif {[$inst getPlacementStatus] ne $status} {
      puts "FAIL $name has status [$inst getPlacementStatus], was $status"
      incr moved
    }
  }
  if {$moved} {
    error "$moved cells of release 1.0 moved or changed status"
  }
}

proc eco_write {} {
  write_db $::env(ECO_OUTPUT)
  write_def [file rootname $::env(ECO_OUTPUT)].def
}
