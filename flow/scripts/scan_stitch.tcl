# Scan chains are stitched by location once global placement has spread the flops. The block is cut into
# vertical strips of equal flop count, one chain a strip, and each chain runs north up the west half of its
# strip and back south down the east half, so that it starts and ends near the scan pins on the south edge.
set block [ord::get_db_block]
set chains $::env(DFU_SCAN_CHAINS)
set limit $::env(DFU_SCAN_CHAIN_LENGTH)

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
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

# ORDER
set units {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [lsearch -exact $synchronizer $inst] > 0} {
    continue
  }
  set box [$inst getBBox]
  set members [expr {$inst eq [lindex $synchronizer 0] ? $synchronizer : [list $inst]}]
  lappend units [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$inst getName] $members]
}
set units [lsort -integer -index 0 [lsort -index 2 $units]]
set total 0
foreach unit $units {
  incr total [llength [lindex $unit 3]]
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
  incr count [llength [lindex $unit 3]]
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

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach strip $strips {
  set middle [lindex $strip [expr {[llength $strip] / 2}] 0]
  set west {}
  set east {}
  foreach unit $strip {
    if {[lindex $unit 0] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set order {}
  foreach unit [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]] {
    lappend order {*}[lindex $unit 3]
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
