# One corner a session. The block role times the final layout with that corner's SPEF and the
# project's functional SDC, read in the order of the hand-off session. The model role times the
# corner's Liberty view as one cell of a small top with the hand-off SDCs. Both write the worst
# slack of each port group.
set corner $::env(CORNER)
set role $::env(ROLE)
set out $::env(CHECK_DIR)
file mkdir $out

source [file join [file dirname [info script]] port_groups.tcl]

proc block_ports {direction ports} {
  return [list $direction [get_ports $ports]]
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

if {$role eq "block"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_FILE)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $::env(SPEF_FILE)
  write_groups $out/block_$corner.csv block_ports
  exit
}

# MODEL AS A CELL
# Each hand-off SDC is read into a freshly linked top, so no constraint of one mode is left
# behind for the next. The markers bound the lines that the comparison searches for warnings.
read_liberty $::env(MODEL_LIB)
read_verilog $::env(TOP_NETLIST)
foreach mode {func shift} {
  link_design $::env(TOP)
  set sdc [string map [list @MODE@ $mode] $::env(HANDOFF_SDC)]
  puts "views: reading $sdc"
  read_sdc $sdc
  puts "views: read $sdc"
  if {$mode eq "func"} {
    write_groups $out/model_$corner.csv block_ports
  }
}
