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

# CLOCK WIRES
# The tree is estimated and routed on M5 and above, whose resistance is under half the platform's clock figure.
set_wire_rc -clock -layer M5
