foreach name {POWER_LIBERTY POWER_DESIGN POWER_SDC POWER_VCD POWER_SCOPE POWER_RUN POWER_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power report: FAIL $name is not set"
    exit 1
  }
}

# DESIGN
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
set design $::env(POWER_DESIGN)
read_db $design
read_sdc $::env(POWER_SDC)

# PARASITICS
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "SPEF [file tail $::env(POWER_SPEF)]"
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ACTIVITY
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
with_output_to_variable annotation {
  report_activity_annotation
}
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missing]} {
  puts "power report: FAIL the activity annotation report was not understood"
  puts $annotation
  exit 1
}
# Sign-off asks the workload for the activity of 95% of the pins, and so does this check.
set share [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
if {$share < 95.0} {
  puts [format "power report: FAIL only %.1f%% of pins have activity from %s" $share $::env(POWER_VCD)]
  exit 1
}

# EXCLUDED CELLS
# The load-data stage and the buffers between it and its ports are left out, so are the macros.
set block [ord::get_db_block]
set excluded [dict create]

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc mark_forward {net} {
  global excluded
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst] && ![dict exists $excluded [$inst getName]]} {
      dict set excluded [$inst getName] port
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          mark_forward [$out getNet]
        }
      }
    }
  }
}

proc mark_backward {net} {
  global excluded
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [is_repeater $inst] && ![dict exists $excluded [$inst getName]]} {
      dict set excluded [$inst getName] port
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          mark_backward [$in getNet]
        }
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  if {![string match ldb_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    mark_forward [$bterm getNet]
  } else {
    mark_backward [$bterm getNet]
  }
}

set stage_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^u_load_stage[./]} [$inst getName]]} {
    dict set excluded [$inst getName] stage
    incr stage_cells
  }
}
if {$stage_cells == 0} {
  puts "power report: FAIL no instance under u_load_stage in $design"
  exit 1
}

# The tree builder names the buffers below the stage's own clock gates after the clock, not the stage, so
# they are found from each gate's output. Every load of such a net is the stage's.
set stage_clock_buffers 0
set queue {}
foreach name [dict keys $excluded] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
    lappend queue [[$inst findITerm GCLK] getNet]
  }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst] && ![dict exists $excluded [$inst getName]]} {
      dict set excluded [$inst getName] stage_clock
      incr stage_clock_buffers
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}
if {$stage_clock_buffers == 0 && [llength [get_cells -quiet clkbuf_*]] > 0} {
  puts "power report: FAIL the tree is built, but no clock buffer lies below the load-data stage's gates in $design"
  exit 1
}

# CLOCK NETWORK
# Repeaters reached from a clock source through repeaters alone are the tree above the gates. Every
# clock gate, and every repeater reached from a gate's output, is the gated part of the tree.
set clock_group [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      puts "power report: FAIL the source of clock [get_name $clock] is not a port of $design"
      exit 1
    }
    lappend queue [$bterm getNet]
  }
}
if {![llength $queue]} {
  puts "power report: FAIL no clock is defined in $::env(POWER_SDC)"
  exit 1
}

proc mark_clock {queue group} {
  global clock_group excluded
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![$iterm isInputSignal] || ![is_repeater $inst] || [dict exists $clock_group $name]} {
        continue
      }
      if {![dict exists $excluded $name]} {
        dict set clock_group $name $group
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}

mark_clock $queue clock_root
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $excluded [$inst getName]]} {
    continue
  }
  dict set clock_group [$inst getName] clock_gated
  mark_clock [list [[$inst findITerm GCLK] getNet]] clock_gated
  incr gates
}

# The nets' signal types give a second view of the tree. A repeater on a clock net that the walk missed
# would otherwise land in the logic group unseen.
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_repeater $inst] || [dict exists $clock_group $name] || [dict exists $excluded $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend strays $name
    }
  }
}
if {[llength $strays]} {
  puts "power report: FAIL [llength $strays] repeaters on clock nets are outside the clock groups: [lrange $strays 0 4]"
  exit 1
}

# SUMS
# A cell's internal and switching power go to its group, and its leakage to the leakage group. The
# switching power of a net is its driver's, so a clock pin's capacitance is counted with the clock tree
# and the flop keeps only its own internal clock power.
set scene [sta::cmd_scene]
set groups {counted clock_root clock_gated flop logic leakage spare stage stage_clock port macro}
foreach group $groups {
  set sum($group) 0.0
  set cells($group) 0
}
set macros {}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} {
    continue
  }
  set name [$db_inst getName]
  lassign [sta::instance_power $inst $scene] internal switching leakage power
  if {[dict exists $excluded $name]} {
    set group [dict get $excluded $name]
  } elseif {[$master isBlock]} {
    set group macro
    lappend macros "$name [$master getName]"
  } else {
    set group counted
  }
  set sum($group) [expr {$sum($group) + $power}]
  incr cells($group)
  if {$group ne "counted"} {
    continue
  }

  # Spare cells draw leakage alone, which stays on a line of its own.
  if {[string match spare_* $name]} {
    set sum(spare) [expr {$sum(spare) + $power}]
    incr cells(spare)
    continue
  }
  if {[dict exists $clock_group $name]} {
    set part [dict get $clock_group $name]
  } elseif {[$master isSequential]} {
    set part flop
  } else {
    set part logic
  }
  set sum($part) [expr {$sum($part) + $internal + $switching}]
  incr cells($part)
  set sum(leakage) [expr {$sum(leakage) + $leakage}]
  incr cells(leakage)
}

# Every cell of the design must land in exactly one of the sums. The tool adds up the design in single
# precision, which leaves it about 1e-5 of the total away from the sum of its cells.
set design_total [lindex [sta::design_power $scene] 3]
set listed [expr {$sum(counted) + $sum(stage) + $sum(stage_clock) + $sum(port) + $sum(macro)}]
if {abs($listed - $design_total) > 1e-4 * $design_total} {
  puts [format "power report: FAIL the groups hold %.6f mW, the design %.6f mW" [expr {$listed * 1e3}] \
    [expr {$design_total * 1e3}]]
  exit 1
}

set result [open $::env(POWER_RESULT) w]
foreach group $groups {
  puts $result [format "%s %s %.6f %d" $::env(POWER_RUN) $group [expr {$sum($group) * 1e3}] $cells($group)]
}
foreach macro $macros {
  puts $result "$::env(POWER_RUN) macro_cell $macro"
}
close $result
puts [format "power report: run %s, parasitics %s, %.1f%% of %d pins annotated" $::env(POWER_RUN) $parasitics \
  $share [expr {$annotated + $missing}]]
puts [format "power report: %s %.3f mW in %d cells, load-data stage %.3f mW in %d and its clock buffers %.3f mW in %d, its port buffers %.3f mW in %d, macros %.3f mW" \
  $::env(POWER_RUN) [expr {$sum(counted) * 1e3}] $cells(counted) [expr {$sum(stage) * 1e3}] $cells(stage) \
  [expr {$sum(stage_clock) * 1e3}] $cells(stage_clock) [expr {$sum(port) * 1e3}] $cells(port) [expr {$sum(macro) * 1e3}]]
puts [format "power report: %s clock tree %.3f mW in %d cells above %d gates, %.3f mW in %d cells from the gates down" \
  $::env(POWER_RUN) [expr {$sum(clock_root) * 1e3}] $cells(clock_root) $gates [expr {$sum(clock_gated) * 1e3}] \
  $cells(clock_gated)]
