# Timing-driven global placement leaves chains of its trial buffers on the reset nets, up to 30
# deep. Those buffers are removed here so that placement repair rebuilds the reset nets as trees.
set block [ord::get_db_block]
set pending {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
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
      lappend chain [$inst getName]
      lappend pending [[$inst findITerm A] getNet]
    }
  }
}
if {[llength $chain]} {
  remove_buffers {*}$chain
}
puts "resets: [llength $chain] buffers removed from the reset nets"
