# Replace every flip-flop by its scan twin with the scan enable wired and the scan input left
# open until the chains are stitched after global placement. This must run before the power
# grid, because the swap fails once the grid is built.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
foreach {plain scan} [string map {: " "} $::env(SCAN_FLOP_MAP)] {
  set scan_master [$db findMaster $scan]
  if {$scan_master eq "NULL"} {
    error "no scan flop $scan"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$replacement findITerm $pin] connect $net
    }
    [$replacement findITerm SCE] connect $scan_enable
    incr swapped
  }
}
puts "scan: $swapped flip-flops replaced by scan flip-flops"
