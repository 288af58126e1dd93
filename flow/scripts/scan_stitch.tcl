# Scan chains are stitched by location once global placement has spread the flops. The block is cut into
# vertical strips of equal flop count, one chain a strip, and each chain runs north up the west half of its
# strip and back south down the east half, so that it starts and ends near the scan pins on the south edge.
# Once the clock tree exists the chains are stitched again with each flop grouped by its leaf clock net: a
# leaf stays whole and in one run, so that most hops launch and capture on one leaf and need no hold buffer.
set block [ord::get_db_block]
set chains $::env(DFU_SCAN_CHAINS)
set limit $::env(DFU_SCAN_CHAIN_LENGTH)

# Spare flops (spare_*) have a tied clock and must never join a chain.
proc is_scan_flop {inst} {
  return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan flops whose D the net reaches through buffers and inverters.
proc flops_fed_by {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [is_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[flops_fed_by $next]
      }
    }
  }
  return [lsort -unique $found]
}

proc qn_net {inst} {
  return [[$inst findITerm QN] getNet]
}

# RESET SYNCHRONIZER
# The synchronizer stays whole and in order inside one chain, so its first stage feeds only the second.
set synchronizer {}
set stage [flops_fed_by [[$block findBTerm rst_n] getNet]]
while {[llength $stage] == 1 && [llength $synchronizer] < 3} {
  lappend synchronizer [lindex $stage 0]
  set stage [flops_fed_by [qn_net [lindex $stage 0]]]
}
if {[llength $synchronizer] < 2} {
  utl::error FLW 811 "The reset synchronizer was not found behind rst_n."
}
utl::info FLW 812 "Reset synchronizer: [join [lmap inst $synchronizer {$inst getName}] {, }]"

# GROUPS
# Before the tree each flop is a group of its own. After it, a group is a leaf clock net, placed at the
# centre of its flops.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set by_leaf [expr {[info exists ::dfu_scan_by_leaf] && $::dfu_scan_by_leaf}]
set group_sum [dict create]
foreach inst [$block getInsts] {
  if {!$by_leaf || ![is_scan_flop $inst]} {
    continue
  }
  lassign [centre $inst] x y
  set leaf [[[$inst findITerm CLK] getNet] getName]
  if {[dict exists $group_sum $leaf]} {
    lassign [dict get $group_sum $leaf] count x_sum y_sum
    dict set group_sum $leaf [list [incr count] [expr {$x_sum + $x}] [expr {$y_sum + $y}]]
  } else {
    dict set group_sum $leaf [list 1 $x $y]
  }
}

# ORDER
# A unit is a flop, or the whole synchronizer, and carries its own centre and its group's.
set units {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [lsearch -exact $synchronizer $inst] > 0} {
    continue
  }
  lassign [centre $inst] x y
  set unit [dict create name [$inst getName] x $x y $y group [$inst getName] group_x $x group_y $y]
  dict set unit members [expr {$inst eq [lindex $synchronizer 0] ? $synchronizer : [list $inst]}]
  if {$by_leaf} {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [dict get $group_sum $leaf] count x_sum y_sum
    dict set unit group $leaf
    dict set unit group_x [expr {$x_sum / $count}]
    dict set unit group_y [expr {$y_sum / $count}]
  }
  lappend units $unit
}

# lsort is stable, so units equal in the field keep the order of an earlier sort.
proc sort_units {units field args} {
  set keyed [lmap unit $units {list [dict get $unit $field] $unit}]
  return [lmap pair [lsort {*}$args -index 0 $keyed] {lindex $pair 1}]
}

set units [sort_units [sort_units $units name] group_x -integer]
set total 0
foreach unit $units {
  incr total [llength [dict get $unit members]]
}
set length [expr {($total + $chains - 1) / $chains}]
if {$length > $limit} {
  utl::error FLW 813 "$total scan flops need chains of $length, over the limit of $limit."
}

set strips {}
set strip {}
set count 0
foreach unit $units {
  lappend strip $unit
  incr count [llength [dict get $unit members]]
  if {$count >= ($total * ([llength $strips] + 1) + $chains - 1) / $chains} {
    lappend strips $strip
    set strip {}
  }
}
if {[llength $strip]} {
  lappend strips $strip
}

# STITCH
proc scan_in_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
    return [output_net [[lindex $loads 0] getInst]]
  }
  return $net
}

# scan_out is tied low in the RTL: the tie is replaced by the last flop of the chain.
proc drive_scan_out {bterm net} {
  set old [$bterm getNet]
  set driver [$old getFirstOutput]
  if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $old
  }
}

# Inside each run of one group the chain goes on to the nearest unit left, starting from the last one placed.
proc nearest_runs {units} {
  set result {}
  set index 0
  while {$index < [llength $units]} {
    set group [dict get [lindex $units $index] group]
    set run {}
    while {$index < [llength $units] && [dict get [lindex $units $index] group] eq $group} {
      lappend run [lindex $units $index]
      incr index
    }
    if {![llength $result]} {
      lappend result [lindex $run 0]
      set run [lrange $run 1 end]
    }
    while {[llength $run]} {
      set last [lindex $result end]
      set last_x [dict get $last x]
      set last_y [dict get $last y]
      set best 0
      set best_distance 1e18
      for {set candidate 0} {$candidate < [llength $run]} {incr candidate} {
        set unit [lindex $run $candidate]
        set distance [expr {abs([dict get $unit x] - $last_x) + abs([dict get $unit y] - $last_y)}]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      lappend result [lindex $run $best]
      set run [lreplace $run $best $best]
    }
  }
  return $result
}

set report [open $::env(REPORTS_DIR)/[expr {$by_leaf ? "scan_chains_tree.txt" : "scan_chains.txt"}] w]
set index 0
foreach strip $strips {
  set middle [dict get [lindex $strip [expr {[llength $strip] / 2}]] group_x]
  set west {}
  set east {}
  foreach unit $strip {
    if {[dict get $unit group_x] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set north [sort_units [sort_units $west y -integer] group_y -integer]
  set south [sort_units [sort_units $east y -integer -decreasing] group_y -integer -decreasing]
  set order {}
  foreach unit [nearest_runs [concat $north $south]] {
    lappend order {*}[dict get $unit members]
  }

  set net [scan_in_net [$block findBTerm "scan_in\[$index\]"]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [qn_net $inst]
  }
  drive_scan_out [$block findBTerm "scan_out\[$index\]"] $net

  puts $report "chain $index [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  incr index
}
close $report
utl::info FLW 814 "Stitched $total scan flops into $index chains of at most $length."

# SUPPLIES
# Port buffers and the stitch's changes came after the power grid, so they join the supply nets here.
global_connect
