read_db $::env(POWER_UNGATE_FROM)
set block [ord::get_db_block]
set tie [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]

# The per-cycle gates of both datapath copies are held open, as the gate_a and gate_b overrides would
# hold them, so the design still works while its idle power rises.
set opened 0
foreach inst [$block getInsts] {
  if {![regexp {^u_dp_[ab]/u_gate_(s4|s5|s6|s7|result|p1|p2)\.u_icg$} [$inst getName]]} {
    continue
  }
  set high [odb::dbInst_create $block $tie "ungate_tie_$opened"]
  set location [$inst getLocation]
  $high setLocation [lindex $location 0] [lindex $location 1]
  $high setPlacementStatus PLACED
  set net [odb::dbNet_create $block "ungate_high_$opened"]
  [$high findITerm H] connect $net
  set enable [$inst findITerm ENA]
  $enable disconnect
  $enable connect $net
  incr opened
}
if {$opened != 14} {
  puts "ungate: FAIL found $opened of the 14 per-cycle datapath clock gates"
  exit 1
}
write_db $::env(POWER_UNGATE_TO)
puts "ungate: $opened clock gates held open in $::env(POWER_UNGATE_TO)"
