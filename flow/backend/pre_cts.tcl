set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked them far ahead of the registers. Their
# clock pins are taken off the net here and hung on the register tree once it is built.
set ::dfu_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {wclk rclk} {
    lappend ::dfu_macro_clock_pins [list [$inst getName] $name]
    [$inst findITerm $name] disconnect
  }
}

# SCAN OUTPUT BUFFERS
# Each chain's last flop also drives logic, so its scan_out port had no buffer of its own. A buffer beside
# the port now drives it alone.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set chain_net [$bterm getNet]
  set port_net [odb::dbNet_create $block ${name}port]
  set buffer [odb::dbInst_create $block $buffer_master scan_output_$name]
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  $bterm disconnect
  $bterm connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], 2000)}]
  $buffer setPlacementStatus PLACED
}
detailed_placement

# CLOCK WIRES
# The tree is estimated and routed on M5 and above, whose resistance is under half the platform's clock figure.
set_wire_rc -clock -layer M5
