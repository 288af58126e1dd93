# CLOCK POWER RECOVERY
# Every buffer above the clock gates toggles in every cycle. The tree builder uses its one buffer type
# everywhere, and pads the short branches with chains of that type (the ungated registers' branch starts with
# ten of them), which costs about 5.5 uW a buffer at the typical corner. Each chain is rebuilt here from small
# buffers with the same delay, and every other buffer above the gates is tried at smaller sizes. A change
# stands only if no register or macro clock pin moves by more than the tolerance, the spread of the arrivals
# grows by no more than its own limit, and no pin that a changed buffer drives gets a slew over the limit.
# The tolerances allow 12 ps at a pin because hold is repaired again after this step and after routing, and the
# branch balance that follows takes back the spread.
set block [ord::get_db_block]
set tolerance_ps 3.0 ;# at each chain's end
set ::dfu_pin_tolerance_ps 12.0 ;# at every clock pin, all changes together
set ::dfu_span_growth_ps 6.0 ;# of the arrival spread at either corner
set slew_limit_ps 75.0
set buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# BUFFERS ABOVE THE GATES
set above_gates {}
set queue [list [$block findNet clk]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lappend above_gates $inst
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend queue $output
    }
  }
}

proc dfu_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc dfu_reestimate {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        lappend nets [$net getName]
      }
    }
  }
  foreach name [lsort -unique $nets] {
    est::estimate_parasitic_net [get_nets $name]
  }
}

proc dfu_reestimate_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
}

proc dfu_arrival {iterms {property arrival_max_rise}} {
  set worst -1e9
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin $property])}]
  }
  return $worst
}

proc dfu_slews_hold {inst limit} {
  foreach iterm [dfu_loads $inst] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > $limit} {
      return 0
    }
  }
  return 1
}

# Every register and macro clock pin, with its arrival before any change.
# Spare flops have their clock tied and no arrival.
set ::dfu_clock_sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match spare_* [get_full_name $pin]]} {
    lappend ::dfu_clock_sinks $pin
  }
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] \
               -filter "name == rclk || name == wclk"] {
  lappend ::dfu_clock_sinks $pin
}
proc dfu_sink_arrivals {} {
  set late {}
  set early {}
  foreach pin $::dfu_clock_sinks {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list $late $early]
}

proc dfu_span {values} {
  set sorted [lsort -real $values]
  return [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# Late arrivals are the slow corner's and early ones the fast corner's, since both are loaded.
lassign [dfu_sink_arrivals] ::dfu_clock_reference ::dfu_clock_reference_early
set ::dfu_span_late [dfu_span $::dfu_clock_reference]
set ::dfu_span_early [dfu_span $::dfu_clock_reference_early]

proc dfu_spans {} {
  lassign [dfu_sink_arrivals] late early
  return [format "skew %.1f ps slow (was %.1f), %.1f ps fast (was %.1f)" [dfu_span $late] $::dfu_span_late \
            [dfu_span $early] $::dfu_span_early]
}

proc dfu_sinks_deviation {} {
  set worst 0.0
  set worst_pin ""
  foreach pin $::dfu_clock_sinks late $::dfu_clock_reference early $::dfu_clock_reference_early {
    foreach property {arrival_max_rise arrival_min_rise} before [list $late $early] {
      set deviation [expr {[get_property $pin $property] - $before}]
      if {abs($deviation) > abs($worst)} {
        set worst $deviation
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list [format %.1f $worst] $worst_pin]
}

# Every pin stays within the tolerance at both corners, and the spread of the arrivals, which is the
# skew, grows by no more than its limit at either.
proc dfu_sinks_hold {} {
  lassign [dfu_sink_arrivals] late early
  foreach now $late before $::dfu_clock_reference {
    if {abs($now - $before) > $::dfu_pin_tolerance_ps} {
      return 0
    }
  }
  foreach now $early before $::dfu_clock_reference_early {
    if {abs($now - $before) > $::dfu_pin_tolerance_ps} {
      return 0
    }
  }
  return [expr {[dfu_span $late] <= $::dfu_span_late + $::dfu_span_growth_ps && [dfu_span $early] <= $::dfu_span_early + $::dfu_span_growth_ps}]
}

proc dfu_resize {inst master} {
  replace_cell [$inst getName] $master
  dfu_reestimate [list $inst]
}

proc dfu_put_back_chain {chain originals taken} {
  foreach removal [lreverse $taken] {
    lassign $removal inst input_net output_net load
    [$inst findITerm A] connect $input_net
    $load disconnect
    $load connect $output_net
    dfu_reestimate_nets [list $input_net $output_net]
  }
  foreach inst $chain master $originals {
    dfu_resize $inst $master
  }
}

# DELAY CHAINS
# A chain is a run of buffers that each drive one buffer alone. Its cells become the smallest buffer, cells
# are then taken out while the chain's end is no earlier than before, and the remaining cells are sized up
# one step at a time, always the step that lands nearest the old arrival, until it is within the tolerance.
set single {}
foreach inst $above_gates {
  set loads [dfu_loads $inst]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    dict set single [$inst getName] [[lindex $loads 0] getInst]
  }
}
set chains {}
foreach inst $above_gates {
  set name [$inst getName]
  if {![dict exists $single $name]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [dict exists $single [[$driver getInst] getName]]} {
    continue
  }
  set chain [list $inst]
  set next [dict get $single $name]
  while {[dict exists $single [$next getName]]} {
    lappend chain $next
    set next [dict get $single [$next getName]]
  }
  lappend chains [list $chain $next]
}

set removed {}
set rebuilt {}
set chain_cells 0
set chains_kept 0
foreach entry $chains {
  lassign $entry chain end
  set end_pins [dfu_loads $end]
  set target [dfu_arrival $end_pins]
  set target_early [dfu_arrival $end_pins arrival_min_rise]
  set originals [lmap inst $chain {[$inst getMaster] getName}]
  incr chain_cells [llength $chain]
  foreach inst $chain {
    dfu_resize $inst [lindex $buffer_sizes 0]
  }

  # Take out every second cell first, so that the cells left stay spread along the chain's path.
  set kept $chain
  set taken {}
  set order {}
  for {set index 1} {$index < [llength $chain]} {incr index 2} {
    lappend order [lindex $chain $index]
  }
  for {set index 0} {$index < [llength $chain]} {incr index 2} {
    lappend order [lindex $chain $index]
  }
  foreach inst $order {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set load [lindex [dfu_loads $inst] 0]
    $load disconnect
    $load connect $input_net
    [$inst findITerm A] disconnect
    dfu_reestimate_nets [list $input_net $output_net]
    if {[dfu_arrival $end_pins] < $target - $tolerance_ps
        || [dfu_arrival $end_pins arrival_min_rise] < $target_early - $tolerance_ps} {
      [$inst findITerm A] connect $input_net
      $load disconnect
      $load connect $output_net
      dfu_reestimate_nets [list $input_net $output_net]
    } else {
      lappend taken [list $inst $input_net $output_net $load]
      set kept [lsearch -all -inline -not -exact $kept $inst]
    }
  }

  while {[dfu_arrival $end_pins] > $target + $tolerance_ps
         || [dfu_arrival $end_pins arrival_min_rise] > $target_early + $tolerance_ps} {
    set best ""
    set best_error 1e9
    foreach inst $kept {
      set master [[$inst getMaster] getName]
      set step [lsearch -exact $buffer_sizes $master]
      if {$step + 1 >= [llength $buffer_sizes]} {
        continue
      }
      dfu_resize $inst [lindex $buffer_sizes [expr {$step + 1}]]
      set late_error [expr {[dfu_arrival $end_pins] - $target}]
      set early_error [expr {[dfu_arrival $end_pins arrival_min_rise] - $target_early}]
      set error [expr {max(abs($late_error), abs($early_error))}]
      if {$late_error >= -$tolerance_ps && $early_error >= -$tolerance_ps && $error < $best_error} {
        set best $inst
        set best_error $error
      }
      dfu_resize $inst $master
    }
    if {$best eq ""} {
      break
    }
    set step [lsearch -exact $buffer_sizes [[$best getMaster] getName]]
    dfu_resize $best [lindex $buffer_sizes [expr {$step + 1}]]
  }

  set slews_hold 1
  foreach inst $kept {
    if {![dfu_slews_hold $inst $slew_limit_ps]} {
      set slews_hold 0
    }
  }
  set late_error [expr {[dfu_arrival $end_pins] - $target}]
  set early_error [expr {[dfu_arrival $end_pins arrival_min_rise] - $target_early}]
  if {abs($late_error) > $tolerance_ps || abs($early_error) > $tolerance_ps || !$slews_hold} {
    dfu_put_back_chain $chain $originals $taken
    incr chains_kept
    puts [format "clock power: chain of %d before %s left as built (rebuilt: %+.1f ps slow, %+.1f ps fast)" \
            [llength $chain] [$end getName] $late_error $early_error]
    continue
  }
  lappend rebuilt [list $chain $originals $taken $end]
  puts [format "clock power: chain of %d before %s now %d cells (%s), end %+.1f ps slow, %+.1f ps fast" \
          [llength $chain] [$end getName] [llength $kept] \
          [join [lmap inst $kept {regsub {_ASAP7_75t_L} [[$inst getMaster] getName] {}}] " "] $late_error $early_error]
}
puts "clock power: after the chains, largest clock pin move [dfu_sinks_deviation], [dfu_spans]"

# Each chain is accepted on its own end, so together they can still move a pin or widen the spread. The
# rebuilt chains then go back as built, the last first, until every pin holds.
while {![dfu_sinks_hold] && [llength $rebuilt]} {
  lassign [lindex $rebuilt end] chain originals taken end
  set rebuilt [lrange $rebuilt 0 end-1]
  dfu_put_back_chain $chain $originals $taken
  incr chains_kept
  puts "clock power: chain of [llength $chain] before [$end getName] put back as built, [dfu_spans]"
}
if {![dfu_sinks_hold]} {
  error "clock power: a clock pin moves by more than $::dfu_pin_tolerance_ps ps with every chain as built"
}
foreach entry $rebuilt {
  foreach removal [lindex $entry 2] {
    lappend removed [lindex $removal 0]
  }
}

# SMALLER BUFFERS
# Each try is timed on its own nets' estimates. A whole estimate at the end can still move a pin further,
# so the resized buffers above the worst pin are then put back, one pin at a time, until every pin holds.
set resized {}
foreach inst $above_gates {
  if {[lsearch -exact $removed $inst] >= 0} {
    continue
  }
  set original [[$inst getMaster] getName]
  set original_step [lsearch -exact $buffer_sizes $original]
  for {set step 0} {$step < $original_step} {incr step} {
    dfu_resize $inst [lindex $buffer_sizes $step]
    if {[dfu_slews_hold $inst $slew_limit_ps] && [dfu_sinks_hold]} {
      dict set resized [$inst getName] $original
      break
    }
    dfu_resize $inst $original
  }
}

# Cells taken out of the chains drive nothing now.
foreach inst $removed {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}
estimate_parasitics -placement
set restored 0
while {![dfu_sinks_hold]} {
  lassign [dfu_sinks_deviation] move pin_name
  set net [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
  set changed 0
  while {1} {
    set driver [[$block findNet $net] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[dict exists $resized [$inst getName]]} {
      replace_cell [$inst getName] [dict get $resized [$inst getName]]
      dict unset resized [$inst getName]
      incr restored
      set changed 1
    }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [[$input getNet] getName]
  }
  if {!$changed} {
    error "clock power: $pin_name moved by $move ps with no resized buffer above it"
  }
  estimate_parasitics -placement
}
puts "clock power: largest clock pin move [dfu_sinks_deviation], [dfu_spans], $restored buffers put back"

set sizes {}
set count 0
foreach inst $above_gates {
  if {[lsearch -exact $removed $inst] < 0} {
    dict incr sizes [regsub {_ASAP7_75t_L} [[$inst getMaster] getName] {}]
    incr count
  }
}
puts "clock power: [llength $chains] chains of $chain_cells cells, [llength $removed] cells taken out,\
  [dict size $resized] other buffers made smaller; $count buffers above the gates: $sizes"
