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
# tree above the clock gates, which runs at every clock edge. The spread of the registers' clock
# arrivals, the skew that sign-off reports, moves as far: on the compact's placed design from
# 0.136 to 0.211 ns at global route for trees that read 0.126 to 0.159 ns on the tree's own
# estimates, since routing the clock nets adds 0.01 to 0.08 ns to it, more on some branches than
# on others.
#
# The flow therefore builds a trial tree for each advance in sram_advance_choices and takes each
# back. The part of a tree above the clock gates toggles at the clock's own rate, so its power needs
# no workload; the gated branches below run at their enables' rates, which the layout does not know.
# The clock tree stage routes each trial tree globally, and of the trees whose part above the gates
# draws at most 5% more than the least, at the session's first corner, keeps the one with the least
# spread at global route. The placement's trial tree and the placed design's timing on a trial
# tree, which set tree_choice_estimates_only and route nothing, keep the tree whose part above the
# gates draws least: the spread on the tree's own estimates (0.126 to 0.159 ns above) does not
# foretell the spread at global route. Every choice lies inside the advance's range with room for
# what routing moves (asked 1.15 ns, the layouts read 1.120 to 1.207 ns at sign-off).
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

# The spread of the clock's arrival over the register clock pins of each clock (SRAMs apart) at the
# session's first corner, the widest of the clocks: the skew that sign-off reports
proc register_clock_spread {} {
  set spread 0.0
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne [get_name $clock]} {
        continue
      }
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
        continue
      }
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals]} {
      set arrivals [lsort -real $arrivals]
      set spread [expr {max($spread, [lindex $arrivals end] - [lindex $arrivals 0])}]
    }
  }
  return $spread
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
source $::env(TRIALS_TCL)
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_clock_inverters
set global_route_spread [expr {![info exists ::tree_choice_estimates_only] || !$::tree_choice_estimates_only}]
if {$global_route_spread} {
  source $::env(LAYOUT_DIR)/fastroute.tcl
}
set trials {}
foreach advance $sram_advance_choices {
  trial_begin
  set_clock_latency -$advance $sram_clock_pins
  clock_tree_synthesis {*}$tree_args
  estimate_parasitics -placement
  lassign [full_rate_tree_power] count power
  set spread [register_clock_spread]
  set arrivals [sram_clock_arrivals $sram_clock_pins]
  if {$global_route_spread} {
    detailed_placement
    global_route
    estimate_parasitics -global_routing
    set spread [register_clock_spread]
  }
  puts [format "tree choice: advance %.2f ns asked, %d cells above the clock gates draw %.3f mW, registers' clock spread %.3f ns%s, SRAM clock at %s ns" \
    $advance $count $power $spread [expr {$global_route_spread ? " at global route" : ""}] $arrivals]
  trial_undo
  lappend trials [list $advance $power $spread]
}
set least_power [tcl::mathfunc::min {*}[lmap trial $trials {lindex $trial 1}]]
set best_advance ""
foreach trial $trials {
  lassign $trial advance power spread
  if {$global_route_spread} {
    set better [expr {$power <= 1.05 * $least_power && ($best_advance eq "" || $spread < $best_spread)}]
  } else {
    set better [expr {$power == $least_power && $best_advance eq ""}]
  }
  if {$better} {
    lassign $trial best_advance best_power best_spread
  }
}
puts [format "tree choice: advance %.2f ns, %.3f mW above the clock gates (least %.3f), registers' clock spread %.3f ns" \
  $best_advance $best_power $least_power $best_spread]
set_clock_latency -$best_advance $sram_clock_pins
