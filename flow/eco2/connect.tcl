source [file dirname [info script]]/../eco/common.tcl
read_db $::env(ECO_INPUT)
set block [eco_block]
set folder [file dirname $::env(ECO_OUTPUT)]

# Every cell with its master, place, orientation and status, to compare after the change
proc cell_map {} {
  set cells [dict create]
  foreach inst [[eco_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set cells_before [cell_map]
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [eco_net_pins $net]
}

# MAPPING LIST
# One row a spare: function, spare, input pins with their nets, output net, loads moved to it
set masters {inv sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf sg13g2_buf_2}
set rows {}
set stream [open $::env(ECO_SPARE_MAP)]
gets $stream header
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] function spare inputs output loads
  lappend rows [list $function $spare $inputs $output $loads]
}
close $stream

# Output nets first, so that a row may take another row's output as an input
foreach row $rows {
  lassign $row function spare inputs output loads
  if {[$block findNet $output] ne "NULL"} {
    error "net $output exists already"
  }
  odb::dbNet_create $block $output
}

# SPARES
# A spare is taken only while its output is open and the inputs it uses are still on tie nets.
# Inputs that the row does not name stay on their ties.
foreach row $rows {
  lassign $row function spare inputs output loads
  set inst [eco_find_inst $spare]
  set master [dict get $masters $function]
  if {[[$inst getMaster] getName] ne $master} {
    error "$spare is a [[$inst getMaster] getName], not a $master"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "$spare is in use: [[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
    }
  }
  foreach pair $inputs {
    lassign [split $pair =] pin name
    set iterm [eco_find_iterm $inst $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![string match *_tie_net_* [$old getName]]} {
      error "$spare/$pin is not on a tie net"
    }
    eco_reconnect $iterm [eco_net [eco_db_name $name]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [eco_net $output]
    }
  }
  foreach load $loads {
    set cut [string last / $load]
    set iterm [eco_find_iterm [eco_find_inst [eco_db_name [string range $load 0 [expr {$cut - 1}]]]] \
      [string range $load [expr {$cut + 1}] end]]
    eco_reconnect $iterm [eco_net $output]
  }
  $inst setDoNotTouch 1
  eco_note "$spare ($function) drives $output"
}

# CHECKS
# No cell is added, removed, resized or moved.
if {[cell_map] ne $cells_before} {
  error "the cells changed"
}

# TOUCHED NETS
# A net that lost a pin loses its wire, which would run to a pin of another net now. A net that
# only gained pins keeps its wire, which the router extends.
set stream [open $folder/touched_nets.txt w]
set destroyed 0
set extended 0
set created 0
foreach net [$block getNets] {
  set name [$net getName]
  set after [eco_net_pins $net]
  if {![dict exists $pins_before $name]} {
    puts $stream "$name new"
    incr created
    continue
  }
  set before [dict get $pins_before $name]
  if {$before eq $after} {
    continue
  }
  set lost 0
  foreach pin $before {
    if {$pin ni $after} {
      set lost 1
    }
  }
  if {$lost} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $stream "$name rerouted"
    incr destroyed
  } else {
    puts $stream "$name extended"
    incr extended
  }
}
close $stream
eco_note "[llength $rows] spares connected: $created new nets, $destroyed nets routed anew, $extended extended"

write_db $::env(ECO_OUTPUT)
write_def [file rootname $::env(ECO_OUTPUT)].def
write_verilog [file rootname $::env(ECO_OUTPUT)].v
