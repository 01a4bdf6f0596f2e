# Port groups of the block, each by the block pins that it starts or ends at
set port_groups {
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

# worst_slack SIDE DIRECTION POINTS: the worst slack in ns, or "none" where no path is constrained
proc worst_slack {side direction points} {
  set worst none
  foreach end [find_timing_paths $direction $points -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# write_groups FILE POINTS_PROC: each group's worst setup and hold slack; POINTS_PROC turns a
# direction and the block pins into the direction and points of find_timing_paths
proc write_groups {file points_proc} {
  set csv [open $file w]
  puts $csv "group,setup_ns,hold_ns"
  foreach {name spec} $::port_groups {
    lassign [$points_proc {*}$spec] direction points
    set fields [list $name]
    foreach side {max min} {
      set value [worst_slack $side $direction $points]
      lappend fields [if {$value eq "none"} {string cat none} {format %.3f $value}]
    }
    puts $csv [join $fields ,]
  }
  close $csv
  puts "views: wrote $file"
}
