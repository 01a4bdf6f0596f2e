source [file dirname [info script]]/common.tcl
read_db $::env(ECO_INPUT)
eco_read_patch
set block [eco_block]
set db [ord::get_db]

# NEW CELLS AND NETS
foreach name [dict get $::patch new_nets] {
  if {[$block findNet $name] ne "NULL"} {
    error "new net $name is already in the database"
  }
  odb::dbNet_create $block [eco_db_name $name]
}
set class_pins {}
set new_cells {}
foreach cell [dict get $::patch cells] {
  set name [dict get $cell name]
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell master] for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "new cell $name is already in the database"
  }
  set inst [odb::dbInst_create $block $master [eco_db_name $name]]
  lappend new_cells $inst
  dict for {pin value} [dict get $cell pins] {
    if {[dict exists $::eco_clock_loads $name/$pin]} {
      continue
    }
    set iterm [eco_find_iterm $inst $pin]
    if {[eco_is_class $value]} {
      lappend class_pins $iterm [lindex $value 1]
    } else {
      eco_reconnect $iterm [eco_net $value]
    }
  }
}
eco_note "created [llength $new_cells] cells and [llength [dict get $::patch new_nets]] nets"

# RECONNECTED PINS
foreach change [dict get $::patch reconnect] {
  set iterm [eco_find_iterm [eco_find_inst [dict get $change inst]] [dict get $change pin]]
  if {[dict exists $change net]} {
    eco_reconnect $iterm [eco_net [dict get $change net]]
  } else {
    lappend class_pins $iterm [dict get [dict get $change class] class]
  }
}
eco_note "reconnected [llength [dict get $::patch reconnect]] pins"

# REMOVED CELLS
# A removed cell's nets go with it once nothing else is on them
set removed 0
foreach name [dict get $::patch remove] {
  set inst [eco_find_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet] [[$iterm getNet] isDoNotTouch]
      [$iterm getNet] setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
  foreach {net held} $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      $net setDoNotTouch $held
    }
  }
}
eco_note "removed $removed cells"

# CLASS PINS
# In the patch's order, each near where its cell will stand
eco_estimate [lmap inst $new_cells {if {[eco_is_placed $inst]} continue; set inst}]
eco_read_classes
foreach {iterm id} $class_pins {
  eco_connect_class $iterm $id
}
eco_note "[expr {[llength $class_pins] / 2}] class pins connected, $::eco_class_buffers tree buffers and $::eco_ties tie cells added"

# Open inputs, but the clock loads
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set key "[string map {\\ ""} [$inst getName]]/$pin"
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal] && ![dict exists $::eco_clock_loads $key]} {
      error "[$inst getName]/$pin is open"
    }
  }
}
eco_write
