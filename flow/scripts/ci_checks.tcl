source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DFU_CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "CHECK FAIL $message"
  incr failures
}

# CONSTRAINTS
# A warning while reading means that a name matched nothing or a command was refused.
set sdc $::env(DFU_CHECK_SDC)
set ::clock_tree_built 0
utl::redirectStringBegin
read_sdc $sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    fail "[file tail $sdc]: $line"
  }
}

# Every endpoint is constrained and every port but the clock has a port delay. In scan shift, scan_en
# holds each clock gate's SE high, and OpenSTA passes no clock edge through such a gate, so the registers
# behind the gates are untimed in that mode. Sign-off times them, and this check leaves their endpoints to it.
set checks {-multiple_clock -no_clock -loops -generated_clocks -no_input_delay -no_output_delay}
if {[file tail $sdc] ne "dfu_shift.sdc"} {
  lappend checks -unconstrained_endpoints
}
utl::redirectStringBegin
check_setup -verbose {*}$checks
set messages [utl::redirectStringEnd]
puts -nonewline $messages

# Spare flops have their clock pins tied, so the unclocked-pin list may hold them, and nothing else.
set kept {}
set spares 0
set in_unclocked 0
foreach line [split $messages "\n"] {
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
    set in_unclocked 1
    continue
  }
  if {$in_unclocked && [regexp {^  spare_[a-z_]+_\d+_flop/CLK$} $line]} {
    incr spares
    continue
  }
  set in_unclocked [expr {$in_unclocked && [string match "  *" $line]}]
  lappend kept $line
}
if {$spares} {
  puts "CHECK note: $spares spare flops with tied clock pins left out of the unclocked pins"
}
if {[string trim [join $kept "\n"]] ne ""} {
  fail "[file tail $sdc]: check_setup is not clean"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 4} {
  fail "found [llength $boxes] macros, not 4"
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 10} {
  fail "[expr {$open - 10}] more supply pins are open"
}
# Cells are not yet in rows after global placement, so the grid is checked against the fixed cells alone:
# macros, taps and end caps. The movable cells are taken out of this session for it, and the database is not written.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus UNPLACED
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net: $message"
  }
}

if {$failures} {
  utl::error FLW 820 "$failures checks failed on [file tail $::env(DFU_CHECK_ODB)] with [file tail $sdc]."
}
utl::info FLW 821 "[file tail $::env(DFU_CHECK_ODB)] with [file tail $sdc]: constraints, macros and supplies are clean."
