# One corner a session. The block role times the final layout with that corner's SPEF and the
# project's functional SDC, read in the order of the hand-off session. The model role times the corner's Liberty view as one cell of a small
# top with the hand-off SDCs. Both write the worst slack of each port group.
set corner $::env(CORNER)
set role $::env(ROLE)
set out $::env(CHECK_DIR)
file mkdir $out

# PORT GROUPS
set groups {
  tile_in {-from {tile_tdata* tile_tuser* tile_tvalid tile_tlast tile_req_ready}}
  tile_out {-to {tile_tready tile_req_valid tile_req_tag* tile_req_x* tile_req_y*}}
  command_in {-from {cmd_valid cmd_data* result_ready}}
  result_out {-to {cmd_ready result_valid result_data* result_last}}
  scan_in {-from {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}}
  scan_out {-to {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}}
  ring_in {-from {ring_in_valid ring_in_data* scan_in[8]}}
  ring_out {-to {ring_out_valid ring_out_data* scan_out[8]}}
  resets {-from {rst_n ring_rst_n}}
}

# worst_slack SIDE DIRECTION PORTS: the worst slack in ns, or "none" where no path is constrained
proc worst_slack {side direction ports} {
  set worst none
  foreach end [find_timing_paths $direction [get_ports $ports] -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc write_groups {file} {
  set csv [open $file w]
  puts $csv "group,setup_ns,hold_ns"
  foreach {name spec} $::groups {
    lassign $spec direction ports
    set setup [worst_slack max $direction $ports]
    set hold [worst_slack min $direction $ports]
    set fields [list $name]
    foreach value [list $setup $hold] {
      lappend fields [if {$value eq "none"} {string cat none} {format %.3f $value}]
    }
    puts $csv [join $fields ,]
  }
  close $csv
  puts "views: wrote $file"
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
  write_groups $out/block_$corner.csv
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
    write_groups $out/model_$corner.csv
  }
}
