# Each flop becomes the scan flop of the same drive and threshold. The kit's scan_replace fails, and
# odb refuses swapMaster between masters with different pin counts, so each flop is rebuilt under its
# own name with its nets. SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    lappend flops $inst SDFHx${drive}_ASAP7_75t_$flavor
  } elseif {[regexp {^DFF} $master]} {
    utl::error FLW 801 "[$inst getName] is a $master, which has no scan twin"
  }
}

foreach {inst scan} $flops {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $scan] $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
}
utl::info FLW 803 "Swapped [expr {[llength $flops] / 2}] flops to scan flops."
