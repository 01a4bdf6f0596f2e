# SRAM CLOCK ADVANCE
# The SRAM clock pins must see the clock 1.1 to 1.3 ns before the flops. The SRAM read then has
# room at 7.40 ns, and the SRAM input hold (up to 1.0 ns at the slow corner) is covered without
# hold cells. A_BIST_CLK shares the net of A_CLK. The advance is given as a latency on these pins,
# which the tree builds as skew: every flop's branch is made that much later than the SRAMs'.
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
if {[llength $srams] != 8} {
  error "found [llength $srams] SRAMs, expected 8"
}
set sram_clock_pins [get_pins -of_objects $srams -filter "name == A_CLK || name == A_BIST_CLK"]

# CHOICE OF THE TREE
# The tree that the builder makes for one placed design moves far with small changes of what it is
# asked. On the full outline's placed design of the fit engine's corrected program, an advance
# asked from 1.10 to 1.20 ns in steps of 0.01 ns gave trees of 2,045 to 2,282 buffers, whose cells
# drew 4.12 to 5.12 mW at the slow corner with the workload's gate activities. In the poor ones the
# builder takes the SRAM pins one level further down, behind a buf_8 root and a buf_4 below it, so
# that every flop branch is padded by about 0.3 ns more, and that padding sits in the part of the
# tree above the clock gates, which runs at every clock edge. The flow therefore builds a trial
# tree for each advance in sram_advance_choices, takes each back, and keeps the advance whose tree
# above the clock gates draws least power at the session's first corner. That part toggles at the
# clock's own rate, so its power needs no workload; the gated branches below run at their enables'
# rates, which the layout does not know. Every choice lies inside the advance's range with room for
# what routing moves (asked 1.15 ns, the layouts read 1.120 to 1.207 ns at sign-off). The same
# choice is made wherever a tree is built: the placement's trial tree, the placed design's timing
# on a trial tree, and the clock tree stage.
set sram_advance_choices {1.15 1.16 1.17 1.18 1.19 1.20}

# The cells of a clock's tree from its source down to the first cell that is not a buffer or an
# inverter: the clock gates, registers and SRAMs end it.
proc full_rate_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock [get_name $clock] has no source net"
      }
      set nets [list [$bterm getNet]]
      while {[llength $nets]} {
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            set lib_cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
            if {$lib_cell eq "" || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
              continue
            }
            lappend cells [$inst getName]
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
              }
            }
          }
        }
        set nets $next
      }
    }
  }
  return $cells
}

proc full_rate_tree_power {} {
  set total 0.0
  set cells [full_rate_tree_cells]
  foreach name $cells {
    set total [expr {$total + [lindex [sta::instance_power [get_cells $name] [sta::cmd_corner]] 3]}]
  }
  return [list [llength $cells] [expr {$total * 1e3}]]
}

proc sram_clock_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [format "%.3f to %.3f" [lindex $arrivals 0] [lindex $arrivals end]]
}

if {[info exists ::env(TRIAL_TREE_ARGS)] && $::env(TRIAL_TREE_ARGS) ne ""} {
  set tree_args $::env(TRIAL_TREE_ARGS)
} else {
  set tree_args $::env(CTS_ARGS)
}
source $::env(TREE_TRIAL_TCL)
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_clock_inverters
set best_advance ""
foreach advance $sram_advance_choices {
  tree_trial_begin
  set_clock_latency -$advance $sram_clock_pins
  clock_tree_synthesis {*}$tree_args
  estimate_parasitics -placement
  lassign [full_rate_tree_power] count power
  puts [format "tree choice: advance %.2f ns asked, %d cells above the clock gates draw %.3f mW, SRAM clock at %s ns" \
    $advance $count $power [sram_clock_arrivals $sram_clock_pins]]
  tree_trial_undo
  if {$best_advance eq "" || $power < $best_power} {
    set best_advance $advance
    set best_power $power
  }
}
puts [format "tree choice: advance %.2f ns, %.3f mW above the clock gates" $best_advance $best_power]
set_clock_latency -$best_advance $sram_clock_pins
