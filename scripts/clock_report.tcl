source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner a session, so that every arrival and slew belongs to that corner alone.
set corner $::env(CORNERS)
set mode $::env(DFU_CLOCK_MODE)
set sdc $::env(DFU_CLOCK_SDC)
read_db $::env(DFU_CLOCK_ODB)
read_sdc $sdc

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so in scan shift the gated
# registers would have no arrival. The case value moves from the port to the flops' SE pins, and the gates
# then pass the clock as they do on silicon.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  foreach pin [get_pins -hierarchical */SE] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set_case_analysis 1 $pin
    }
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DFU_CLOCK_SPEF]} {
  read_spef $::env(DFU_CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
set block [ord::get_db_block]
set failures 0

proc fail {text} {
  global failures
  puts "CHECK FAIL $text"
  incr failures
}

# CLOCK NETWORK
# Walk forward from the clock port through buffers, inverters and clock gates. Every pin met on the way
# belongs to the tree; a register or macro clock pin ends a branch. The tree builder's dummy loads are
# inverters too (CKINVDC as well as INV), whose output drives nothing, so they end a branch without a sink.
set tree_pins {}
set sinks {}
set group_of [dict create]
set queue [list [list [$block findNet clk] root]]
set seen [dict create]
while {[llength $queue]} {
  lassign [lindex $queue 0] net group
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend tree_pins $pin_name
    if {[string match BUF* $master] || [string match *INV* $master] || [string match HB* $master]} {
      set branch $group
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set branch [$inst getName]
    } else {
      lappend sinks [list $pin_name $group [[$inst getMaster] isBlock]]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
        lappend queue [list [$output getNet] $branch]
      }
    }
  }
}

# REGISTERS AND MACROS
proc stats {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

set late {}
set early {}
set macros {}
set by_group [dict create]
foreach sink $sinks {
  lassign $sink name group is_macro
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival < -1e6} {
    fail "$corner $mode: no clock arrival at $name"
    continue
  }
  if {$is_macro} {
    lappend macros [list $name $arrival [get_property $pin arrival_min_rise]]
    continue
  }
  lappend late $arrival
  lappend early [get_property $pin arrival_min_rise]
  dict lappend by_group $group $arrival
}
if {![llength $late]} {
  fail "$corner $mode: no register clock pins found"
  exit 1
}
lassign [stats $late] late_min late_mean late_max
lassign [stats $early] early_min early_mean early_max
puts [format "CLOCK %s %s registers %d insertion_ps min %.1f mean %.1f max %.1f skew_ps %.1f early_mean_ps %.1f" \
  $mode $corner [llength $late] $late_min $late_mean $late_max [expr {$late_max - $late_min}] $early_mean]
foreach macro $macros {
  lassign $macro name arrival arrival_early
  puts [format "CLOCK %s %s macro %s insertion_ps %.1f offset_ps %+.1f" \
    $mode $corner $name $arrival [expr {$arrival - $late_mean}]]
}

# Branch behind each clock gate, and the free branch, against the mean.
set rows {}
dict for {group values} $by_group {
  lassign [stats $values] low mean high
  lappend rows [list $group [llength $values] $low $mean $high]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row group count low mean high
  puts [format "CLOCK %s %s branch %-48s sinks %4d min %.1f mean %.1f max %.1f offset_ps %+.1f" \
    $mode $corner $group $count $low $mean $high [expr {$mean - $late_mean}]]
}

# PORT REGISTERS
# Registers reached from an input port, or reaching an output port, through logic alone.
proc port_registers {block} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]
        || [$bterm getName] in {clk rst_n}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]] || [dict size $seen] > 2000} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            if {[$other getNet] ne "NULL"} {
              lappend queue [$other getNet]
            }
          }
        }
      }
    }
  }
  return [dict keys $found]
}

set port_skew 0.0
set port_worst ""
set port_count 0
foreach name [port_registers $block] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq ""} {
    continue
  }
  incr port_count
  set offset [expr {[get_property $clock_pin arrival_max_rise] - $late_mean}]
  if {abs($offset) > abs($port_skew)} {
    set port_skew $offset
    set port_worst $name
  }
}
puts [format "CLOCK %s %s port_registers %d worst_offset_ps %+.1f at %s" $mode $corner $port_count $port_skew $port_worst]

# CLOCK SLEW
# The limit is the SDC's clock-path max transition, if it sets one.
set limit ""
set stream [open $sdc]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(-clock_path\s+)?([0-9.]+)\s+.*-clock_path} $line -> - value] ||
      [regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $line -> value]} {
    set limit $value
  }
}
close $stream
set worst_slew 0.0
set worst_pin ""
set over 0
foreach name [lsort -unique $tree_pins] {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew eq ""} {
    fail "$corner $mode: no slew at $name"
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$limit ne "" && $slew > $limit} {
    incr over
    if {$over <= 20} {
      fail [format "%s %s: clock slew %.1f ps at %s over the limit of %s ps" $corner $mode $slew $name $limit]
    }
  }
}
set sink_slew 0.0
set sink_worst ""
foreach sink $sinks {
  set slew [get_property [get_pins [lindex $sink 0]] slew_max]
  if {$slew ne "" && $slew > $sink_slew} {
    set sink_slew $slew
    set sink_worst [lindex $sink 0]
  }
}
puts [format "CLOCK %s %s clock_pin_slew_max_ps %.1f at %s" $mode $corner $sink_slew $sink_worst]
puts [format "CLOCK %s %s tree_pins %d slew_max_ps %.1f at %s limit_ps %s over %d" \
  $mode $corner [llength [lsort -unique $tree_pins]] $worst_slew $worst_pin \
  [expr {$limit eq "" ? "none" : $limit}] $over]

if {$failures} {
  puts "CLOCK $mode $corner FAIL $failures"
  exit 1
}
puts "CLOCK $mode $corner PASS"
