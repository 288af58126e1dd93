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
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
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
      dict set excluded [$inst getName] stage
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

# SUMS
set scene [sta::cmd_scene]
array set sum {counted 0 stage 0 port 0 macro 0}
array set cells {counted 0 stage 0 port 0 macro 0}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [[$db_inst getMaster] getType]]} {
    continue
  }
  set name [$db_inst getName]
  set power [lindex [sta::instance_power $inst $scene] 3]
  if {[dict exists $excluded $name]} {
    set group [dict get $excluded $name]
  } elseif {[[$db_inst getMaster] isBlock]} {
    set group macro
  } else {
    set group counted
  }
  set sum($group) [expr {$sum($group) + $power}]
  incr cells($group)
}

set result [open $::env(POWER_RESULT) w]
foreach group {counted stage port macro} {
  puts $result [format "%s %s %.6f %d" $::env(POWER_RUN) $group [expr {$sum($group) * 1e3}] $cells($group)]
}
close $result
puts [format "power report: run %s, parasitics %s, %.1f%% of %d pins annotated" $::env(POWER_RUN) $parasitics \
  $share [expr {$annotated + $missing}]]
puts [format "power report: %s %.3f mW in %d cells, load-data stage %.3f mW in %d, its port buffers %.3f mW in %d, macros %.3f mW" \
  $::env(POWER_RUN) [expr {$sum(counted) * 1e3}] $cells(counted) [expr {$sum(stage) * 1e3}] $cells(stage) \
  [expr {$sum(port) * 1e3}] $cells(port) [expr {$sum(macro) * 1e3}]]
