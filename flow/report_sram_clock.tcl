# SRAM clock advance at A_CLK and A_BIST_CLK and SRAM input hold at one corner. Fails when either
# advance at the slow corner leaves 1.1 to 1.3 ns, or when any SRAM input misses hold.
set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
# A database keeps the clock nets' layer choice, which a DEF loses, so stage reports before
# routing read the database.
if {[file extension $::env(LAYOUT_FILE)] eq ".odb"} {
  read_db $::env(LAYOUT_FILE)
} else {
  read_def $::env(LAYOUT_FILE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
# PARASITICS: empty for placement estimates, "extract" for a routed database, or a SPEF file
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]
if {$parasitics eq "extract"} {
  # The timer sees extracted wires only once they come back through a SPEF file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  file mkdir $::env(REPORT_DIR)
  write_spef $::env(REPORT_DIR)/extracted_$::env(CORNER).spef
  read_spef $::env(REPORT_DIR)/extracted_$::env(CORNER).spef
} elseif {$parasitics ne ""} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

set advance_range {1.1 1.3}
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
if {[llength $srams] != 8} {
  error "found [llength $srams] SRAMs, expected 8"
}

# Rising clock arrival at a pin, midway between early and late, as the port budgets count it
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set mean [mean_clock_arrival clk]
if {$mean == 0.0} {
  error "the flops have no propagated clock arrival"
}

set out $::env(REPORT_DIR)
file mkdir $out
set pins_file [open $out/sram_hold_$corner.txt w]
set table [open $out/sram_clock_$corner.txt w]
puts $table [format "%-32s %9s %9s %9s %9s %9s %9s %9s" SRAM arrival advance bist_arr bist_adv address data control]
set problems {}
set checked 0
set worst_hold 1e9
set advances {}
foreach sram [lsort [lmap cell $srams {get_full_name $cell}]] {
  set row {}
  foreach clock_pin {A_CLK A_BIST_CLK} {
    set arrival [rise_arrival [get_pins $sram/$clock_pin]]
    set advance [expr {$mean - $arrival}]
    lappend advances $advance
    lappend row $arrival $advance
    if {$corner eq "slow" && ($advance < [lindex $advance_range 0] || $advance > [lindex $advance_range 1])} {
      lappend problems "$sram/$clock_pin advance [format %.3f $advance] ns is outside $advance_range ns"
    }
  }

  # Hold slack of every timed input. A pin that no tie cell holds must have a check, but for
  # A_BIST_EN, which the SRAM's Liberty gives none.
  array set worst {address 1e9 data 1e9 control 1e9}
  foreach pin [get_pins $sram/* -filter "direction == input"] {
    set name [get_property $pin name]
    if {$name in {A_CLK A_BIST_CLK A_BIST_EN}} {
      continue
    }
    set tied 1
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {![string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set tied 0
      }
    }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || abs($slack) > 1e6} {
      if {!$tied} {
        lappend problems "$sram/$name is driven but has no hold check"
      }
      continue
    }
    switch -glob $name {
      A_ADDR* - A_BIST_ADDR* {set group address}
      A_DIN* - A_BIST_DIN* {set group data}
      default {set group control}
    }
    puts $pins_file [format "%s/%s %.3f" $sram $name $slack]
    set worst($group) [expr {min($worst($group), $slack)}]
    set worst_hold [expr {min($worst_hold, $slack)}]
    incr checked
    if {$slack < 0} {
      lappend problems "$sram/$name hold slack [format %.3f $slack] ns"
    }
  }
  puts $table [format "%-32s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $sram {*}$row \
    $worst(address) $worst(data) $worst(control)]
}
close $pins_file
close $table

if {$checked != 960} {
  lappend problems "$checked SRAM inputs have a hold check, expected 960"
}
set summary [open $out/sram_clock_summary_$corner.txt w]
puts $summary "$corner mean flop clock arrival [format %.3f $mean] ns"
puts $summary "$corner SRAM clock advance (A_CLK and A_BIST_CLK) [format %.3f [tcl::mathfunc::min {*}$advances]] to [format %.3f [tcl::mathfunc::max {*}$advances]] ns"
puts $summary "$corner SRAM input hold WNS [format %.3f $worst_hold] ns over $checked pins"
close $summary

foreach problem $problems {
  puts "FAIL $problem"
}
if {[llength $problems]} {
  error "[llength $problems] SRAM clock problems at $corner"
}
