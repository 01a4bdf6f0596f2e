# Timing-driven global placement leaves chains of its trial buffers, up to 40 deep, on the reset
# nets and on scan_en. Those buffers are removed here so that placement repair rebuilds these
# nets as trees. Port buffers stay, since sign-off wants a buffer at every input.
set block [ord::get_db_block]

proc is_port_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  return [expr {$input ne "NULL" && [llength [$input getBTerms]] > 0}]
}

foreach pin_name {RESET_B SCE} {
  set pending {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  set chain {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        if {![is_port_buffer $inst]} {
          lappend chain [$inst getName]
        }
        lappend pending [[$inst findITerm A] getNet]
      }
    }
  }
  if {[llength $chain]} {
    remove_buffers {*}$chain
  }
  puts "unchain: [llength $chain] buffers removed from the nets to $pin_name pins"
}
