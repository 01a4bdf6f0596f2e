# One mode and one corner a session, with the project's own constraints of that mode, drivers
# included. The SPEF is read ahead of the SDC, as sign-off reads it, because the SDC picks its
# reference register when it is read. It is read again afterwards so that the loads count.
set corner $::env(CORNER)
set mode $::env(MODE)
set source_sdc $::env(SDC_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
# The 117.5 MHz product's constraints set the period that the SDC reads.
if {[info exists ::env(CLK_PERIOD)]} {
  set ::CLK_PERIOD $::env(CLK_PERIOD)
}
read_sdc $source_sdc
read_spef $::env(SPEF_FILE)

# CLOCK ARRIVALS
# The block times each port against the register nearest the mean arrival, with its 5% derates:
# late for an input's setup and an output's hold, early for the other two. The hand-off numbers
# take the same two arrivals, so that the SoC sees the block's own port slack.
set arrival {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pin [lindex [at_mean_arrival $name] 3]
  if {$pin eq ""} {
    error "handoff: $name has no reference register, so the clock tree is missing"
  }
  dict set arrival $name mean [mean_clock_arrival $name]
  dict set arrival $name late [get_property $pin arrival_max_rise]
  dict set arrival $name early [get_property $pin arrival_min_rise]
  puts [format "handoff: %s %s %s arrival mean %.3f early %.3f late %.3f ns" $mode $corner $name \
    [dict get $arrival $name mean] [dict get $arrival $name early] [dict get $arrival $name late]]
}

# TRANSLATION
# The project's SDC is run again in a bare interpreter whose SDC commands only record their words.
# Object queries come back as their own text, the helper's reference points as a marker, so the
# output holds plain commands with every budget turned into a number.
set lines {}
set comments {}
set inner_queries {all_registers get_pins get_cells get_nets}
set port_queries {get_ports get_clocks all_clocks all_inputs all_outputs current_design}
set commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_timing_derate set_case_analysis set_driving_cell
  set_drive set_load set_input_transition set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_clock_groups set_max_transition
  set_max_capacitance set_max_fanout set_disable_timing}

proc word_text {word} {
  if {[string match {\[*\]} $word]} {
    return $word
  }
  return [list $word]
}

proc query {name args} {
  return "\[[join [concat $name [lmap word $args {word_text $word}]]]\]"
}

proc reference {clock} {
  return [list -clock $clock -reference_pin @mean:$clock]
}

proc ignore_source {path} {
  if {[file tail $path] ne "sdc.tcl" || [file tail [file dirname $path]] ne "signoff"} {
    error "handoff: $::source_sdc sources $path, which the hand-off SDC can't carry"
  }
}

# delay_words COMMAND WORDS: the words with the reference marker taken out and the budget
# moved by the clock arrival, after a comment line that gives both numbers
proc delay_words {command words} {
  set out {}
  set clock ""
  set side ""
  set referenced 0
  set budget ""
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock {
        set clock [lindex $words [incr i]]
        lappend out -clock $clock
      }
      -reference_pin {
        set pin [lindex $words [incr i]]
        if {![string match @mean:* $pin]} {
          error "handoff: $command names a reference pin ($pin) that is not the mean arrival"
        }
        set referenced 1
      }
      -max - -min {
        set side $word
        lappend out $word
      }
      default {
        if {$budget eq "" && [string is double -strict $word]} {
          set budget $word
          lappend out @delay
        } else {
          lappend out $word
        }
      }
    }
  }
  if {$budget eq ""} {
    error "handoff: no delay value in $command $words"
  }
  if {!$referenced} {
    return [list "" [lmap word $out {expr {$word eq "@delay" ? $budget : $word}}]]
  }
  if {$side eq ""} {
    error "handoff: $command $words needs -max or -min, because the two take different arrivals"
  }
  set input [expr {$command eq "set_input_delay"}]
  set late [expr {$input == ($side eq "-max")}]
  set edge [expr {$late ? "late" : "early"}]
  set clock_arrival [dict get $::arrival $clock $edge]
  set value [format %.3f [expr {$input ? $budget + $clock_arrival : $budget - $clock_arrival}]]
  set note [format "# %s ns: %s ns budget %s %.3f ns %s %s arrival (%s)" $value $budget \
    [expr {$input ? "plus" : "minus"}] $clock_arrival $edge $clock $::corner]
  return [list $note [lmap word $out {expr {$word eq "@delay" ? $value : $word}}]]
}

proc record {command args} {
  set note ""
  if {$command in {set_input_delay set_output_delay}} {
    lassign [delay_words $command $args] note args
  }
  foreach word $args {
    if {[lsearch -exact $::inner_queries [lindex [split [string trimleft $word {[}]] 0]] >= 0
        && [string match {\[*} $word]} {
      if {$command ni {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
        error "handoff: $command names objects inside the block, which the hand-off SDC can't carry"
      }
      set ::left_out $command
      return
    }
  }
  set text [join [concat $command [lmap word $args {word_text $word}]]]
  set ::lines [concat $::lines $::comments]
  set ::comments {}
  if {$note ne ""} {
    lappend ::lines $note
  }
  lappend ::lines $text
}

set interpreter [interp create]
$interpreter eval {set ::clock_tree_built 1}
if {[info exists ::CLK_PERIOD]} {
  $interpreter eval [list set ::CLK_PERIOD $::CLK_PERIOD]
}
foreach name $commands {
  $interpreter alias $name record $name
}
foreach name [concat $inner_queries $port_queries] {
  $interpreter alias $name query $name
}
$interpreter alias at_mean_arrival reference
$interpreter alias source ignore_source

# Comments travel with the next command that is written, and go with one that is left out.
set file [open $source_sdc]
set command ""
while {[gets $file line] >= 0} {
  if {$command eq ""} {
    if {[string trim $line] eq ""} {
      set lines [concat $lines $comments]
      set comments {}
      if {[llength $lines] && [lindex $lines end] ne ""} {
        lappend lines ""
      }
      continue
    }
    if {[string match "#*" [string trim $line]]} {
      lappend comments [string trim $line]
      continue
    }
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set left_out ""
  $interpreter eval $command
  set command ""
  if {$left_out ne ""} {
    set comments [list "# A $left_out between points inside the block is left out. The model holds those paths."]
    set lines [concat $lines $comments]
    set comments {}
  }
}
close $file
set lines [concat $lines $comments]
interp delete $interpreter

set out [open $::env(HANDOFF_FILE) w]
set period "the SDC's own"
if {[info exists ::CLK_PERIOD]} {
  set period "$::CLK_PERIOD ns"
}
puts $out "# tusker_cge, $mode mode, $corner corner, clk period $period: hand-off constraints written by flow/views/handoff_sdc.tcl"
puts $out "# from [file tail $source_sdc] and the final layout. Port delays count from the clock ports."
puts $out ""
puts $out [string trimright [join $lines "\n"]]
close $out
