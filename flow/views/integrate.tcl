# One corner a session, reading the kit and the hand-off views alone. The model style takes the
# block's LEF and Liberty view, the flat style its routed netlist and SPEF.
set corner $::env(CORNER)
set style $::env(STYLE)
set views $::env(VIEW_DIR)
set work $::env(WORK_DIR)
set top $::env(TOP)
source [file join [file dirname [info script]] port_groups.tcl]

# KIT AND VIEWS
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
if {$style eq "model"} {
  read_lef $views/tusker_cge.lef
  read_liberty $views/tusker_cge_$corner.lib
} else {
  read_verilog $views/tusker_cge.v
}
read_verilog $work/$top.v
if {$style eq "flat"} {
  link_design -hier $top
} else {
  link_design $top
}
if {$style eq "flat"} {
  read_spef -path u_block $views/tusker_cge_$corner.spef
}

# CONSTRAINTS AND PORT REGISTERS
read_sdc $work/${top}_$corner.sdc

# The budgets count the driver's delay at no load as the SoC's own, as set_driving_cell does, so a
# launching register is annotated with its budget less that delay of the unloaded driver.
set zero_load {}
foreach edge {rise fall} {
  foreach side {max min} {
    set start [get_property [get_pins reference_driver/A] arrival_${side}_$edge]
    set end [get_property [get_pins reference_driver/X] arrival_${side}_$edge]
    dict set zero_load $edge $side [expr {$end - $start}]
  }
}
puts [format "integration: driver at no load rise %.3f/%.3f fall %.3f/%.3f ns (max/min)" \
  [dict get $zero_load rise max] [dict get $zero_load rise min] \
  [dict get $zero_load fall max] [dict get $zero_load fall min]]

set sdf [open $work/${top}_$corner.sdf w]
puts $sdf "(DELAYFILE\n  (SDFVERSION \"3.0\")\n  (DESIGN \"$top\")\n  (TIMESCALE 1ns)"
set budgets [open $work/${top}_${corner}_budgets.csv]
gets $budgets
while {[gets $budgets line] > 0} {
  lassign [split $line ,] register kind late early
  set cell [get_full_name [get_lib_cells -of_objects [get_cells $register]]]
  if {$kind eq "input"} {
    set values {}
    foreach edge {rise fall} {
      set latest [expr {$late - [dict get $zero_load $edge max]}]
      set earliest [expr {min($early - [dict get $zero_load $edge min], $latest)}]
      lappend values [format "(%.4f::%.4f)" $earliest $latest]
    }
    set timing "(DELAY (ABSOLUTE (IOPATH (posedge CLK) Q [join $values]))))"
  } else {
    set hold [expr {-$early}]
    set timing "(TIMINGCHECK (SETUP D (posedge CLK) ($late:$late:$late)) (HOLD D (posedge CLK) ($hold:$hold:$hold))))"
  }
  puts $sdf "  (CELL (CELLTYPE \"[lindex [split $cell /] end]\") (INSTANCE $register)\n    $timing"
}
close $budgets
puts $sdf ")"
close $sdf
read_sdf $work/${top}_$corner.sdf
report_annotated_delay -cell
report_annotated_check -setup -hold
puts "integration: check_setup"
check_setup -verbose
puts "integration: check_setup done"

# PORT GROUPS
# Inputs are taken through the driver at the pin, since the launching register's own loop also
# starts at its clock.
proc port_registers {direction ports} {
  set names {}
  foreach port $ports {
    set name [string trimright [string map {[ _ ] _} $port] _]
    if {$direction eq "-from"} {
      lappend names drive_$name/X
    } else {
      lappend names capture_$name/D
    }
  }
  return [list [expr {$direction eq "-from" ? "-through" : "-to"}] [get_pins $names]]
}

write_groups $work/${style}_$corner.csv port_registers
foreach {name spec} $port_groups {
  lassign [port_registers {*}$spec] direction points
  foreach side {max min} {
    if {[llength [find_timing_paths $direction $points -path_delay $side]]} {
      report_checks $direction $points -path_delay $side -format full_clock_expanded
    }
  }
}
