# BRANCH BALANCE
# The tree builder balances each clock gate's branch as a sink of the tree above, and leaves some branches
# up to 40 ps ahead of the latest at SS. Small buffers go in below such a gate, where they switch only while
# it is open, until its earliest register lies within the skew goal of the latest one.
set block [ord::get_db_block]
set skew_goal_ps 75.0
set balance_buffer BUFx2_ASAP7_75t_L
set balance_limit 4

proc branch_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pins {*}[branch_clock_pins [$output getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc earliest {pins} {
  set low 1e9
  foreach pin $pins {
    set low [expr {min($low, [get_property $pin arrival_max_rise])}]
  }
  return $low
}

# The register-file macros count as registers to the timer, and their clock pins sit ahead on purpose. Spare
# flops have their clock tied.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]
      && ![string match spare_* [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}
set latest -1e9
foreach pin $register_pins {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set target [expr {$latest - $skew_goal_ps}]
set inserted 0
foreach gate [lsort [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]] {
  set inst [$block findInst $gate]
  set pins [branch_clock_pins [[$inst findITerm GCLK] getNet]]
  set before [earliest $pins]
  set count 0
  while {[earliest $pins] < $target && $count < $balance_limit} {
    set net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    lassign [[$inst findITerm GCLK] getAvgXY] - x y
    set name [regsub -all {[^A-Za-z0-9]} $gate _]_balance$count
    insert_buffer -buffer_cell $balance_buffer -net [$net getName] -load_pins $loads \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_clk
    estimate_parasitics -placement
    incr count
  }
  if {$count} {
    incr inserted $count
    puts [format "branch balance: %s %d buffers, earliest register %.1f to %.1f ps, goal %.1f ps" \
            $gate $count $before [earliest $pins] $target]
  }
}
estimate_parasitics -placement
set low 1e9
set high -1e9
foreach pin $register_pins {
  set arrival [get_property $pin arrival_max_rise]
  set low [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
}
puts [format "branch balance: %d buffers below the gates, register clock spread %.1f ps at SS" $inserted [expr {$high - $low}]]
