source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner a session, so that every arrival and slew belongs to that corner alone.
set corner $::env(CORNERS)
set mode $::env(DFU_TIMING_MODE)
set sdc $::env(DFU_TIMING_SDC)
set spef $::env(DFU_TIMING_SPEF)
read_db $::env(DFU_TIMING_ODB)

# The SDC places the port delays from the mean clock arrival, which it measures as it is read, so the
# parasitics come first. They are read again after it, because the timer keeps the reduced net models from
# before the SDC's set_load.
set ::clock_tree_built 1
read_spef $spef

# OpenSTA passes no rising edge through the kit's clock gate while its SE is held at 1, so in scan shift
# every gated register would go untimed, and the SDC's mean clock arrival would count the free registers
# alone. The gates' SE pins are therefore held at 0 ahead of the SDC, and the gates pass the clock under
# their functional enables, whose checks also appear at the shift period.
if {$mode eq "shift"} {
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set_case_analysis 0 $pin
    }
  }
}

read_sdc $sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

set failures 0
set report [open $::env(DFU_TIMING_REPORT) w]

proc note {text} {
  global report
  puts $report $text
}

proc fail {text} {
  global failures mode corner
  note "FAIL $text"
  puts "TIMING FAIL $mode $corner: $text"
  incr failures
}

proc captured {args} {
  sta::redirect_string_begin
  {*}$args
  return [string trimright [sta::redirect_string_end]]
}

note "dfu timing record, mode $mode, corner $corner"
note "database $::env(DFU_TIMING_ODB)"
note "parasitics $spef"
note "constraints $sdc"
note ""
note [captured report_worst_slack -max -digits 1]
note [captured report_worst_slack -min -digits 1]
note [captured report_tns -digits 1]

# PARASITICS
# The tree's dummy loads and the unused macro outputs drive nets without a load, which the extraction
# leaves out. Any other unannotated driver fails.
set block [ord::get_db_block]
set annotation [captured report_parasitic_annotation -report_unannotated]
set unloaded 0
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ } $name]} {
    continue
  }
  set terminal [$block findITerm $name]
  if {$terminal eq "NULL"} {
    set terminal [$block findBTerm $name]
  }
  if {$terminal eq "NULL"} {
    fail "unread line of the parasitic annotation report: $line"
    continue
  }
  set net [$terminal getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
note "unannotated drivers: $unloaded without a load, [llength $loaded] with one"
if {[llength $loaded]} {
  fail "[llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
}

# CLOCKED REGISTERS
set clock_pins [dict create]
set unclocked 0
set spares 0
foreach pin [all_registers -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} {
    incr spares
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
note "registers with a clock arrival: [dict size $clock_pins], without: $unclocked, spare flops with a tied clock: $spares"
if {$unclocked} {
  fail "$unclocked register clock pins have no clock arrival"
}

# CELL SETS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
set flops {}
foreach cell [all_registers -cells] {
  if {$cell ni $macros && ![string match ICG* [get_property $cell ref_name]]
      && ![string match spare_* [get_full_name $cell]]} {
    lappend flops $cell
  }
}
set checker [get_cells -quiet u_checker.*]
set copy_results [get_nets -quiet {a_valid a_result[*] a_cc[*] a_flags[*] b_valid b_result[*] b_cc[*] b_flags[*]}]
note "cells: [llength $flops] flops, [llength $macros] macros, [llength $checker] named in the checker"

# PATH GROUPS
# Each group is a label, its checks and the path arguments of report_checks. A group that finds no path fails.
set data_pins [all_registers -data_pins]
set launch_pins [all_registers -clock_pins]
if {$mode eq "func"} {
  set check [expr {$corner eq "slow" ? "max" : "min"}]
  set groups [list \
    "issue input to register" $check [list -from [get_ports {iss_valid iss_data[*]}] -to $data_pins] \
    "load-data input to register" $check [list -from [get_ports {ldb_in_valid ldb_in_data[*]}] -to $data_pins] \
    "completion ready to register" $check [list -from [get_ports cpl_ready] -to $data_pins] \
    "register to issue ready" $check [list -from $launch_pins -to [get_ports iss_ready]] \
    "register to completion output" $check [list -from $launch_pins -to [get_ports {cpl_valid cpl_data[*]}]] \
    "register to load-data output" $check [list -from $launch_pins -to [get_ports {ldb_out_valid ldb_out_data[*]}]] \
    "register to RAS output" $check [list -from $launch_pins -to [get_ports ras_*]] \
    "register to register" $check [list -from $flops -to $flops] \
    "through the checker" $check [list -through $checker] \
    "copy results into the checker" $check [list -through $copy_results] \
    "into the macros" $check [list -to $macros] \
    "out of the macros" $check [list -from $macros] \
  ]
} else {
  set groups [list \
    "scan input to register" {max min} [list -from [get_ports scan_in*] -to $data_pins] \
    "register to scan output" {max min} [list -from $launch_pins -to [get_ports scan_out*]] \
    "register to register" {max min} [list -from $flops -to $flops] \
    "into the macros" {max min} [list -to $macros] \
    "out of the macros" {max min} [list -from $macros] \
    "reset input" max [list -from [get_ports rst_n]] \
  ]
}
set checks [lsort -unique [concat {*}[lmap {label kinds arguments} $groups {set kinds}]]]

set details {}
foreach check $checks {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  note ""
  note [format "%-6s %-32s %9s  %s" $kind group "slack ps" "endpoint"]
  foreach {label kinds arguments} $groups {
    if {$check ni $kinds} {
      continue
    }
    set empty 0
    foreach {option objects} $arguments {
      if {![llength $objects]} {
        set empty 1
      }
    }
    if {$empty} {
      note [format "%-6s %-32s %9s  %s" $kind $label - "no object matched"]
      fail "$kind group '$label' matched no object"
      continue
    }
    set ends [find_timing_paths -path_delay $check {*}$arguments]
    if {![llength $ends]} {
      note [format "%-6s %-32s %9s  %s" $kind $label - "no path found"]
      fail "$kind group '$label': no path found"
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0]
    lassign $worst slack end
    note [format "%-6s %-32s %9.1f  %s" $kind $label $slack [get_full_name [get_property $end endpoint]]]
    puts [format "TIMING %s %s %s %-32s %9.1f ps" $mode $corner $kind $label $slack]
    lappend details "$kind, $label" \
      [captured report_checks -path_delay $check {*}$arguments -format full -fields {slew cap} -digits 1]
  }
}

# PORT REGISTERS
# Offsets are of the midpoint of the early and late clock arrival, against the mean over every register,
# which is where the SDC's port delays count from.
set mean [mean_clock_arrival clk]
set interfaces [list \
  "issue input" capture {iss_valid iss_data[*]} \
  "issue ready" launch {iss_ready} \
  "completion ready" capture {cpl_ready} \
  "completion output" launch {cpl_valid cpl_data[*]} \
  "RAS output" launch {ras_*} \
  "load-data input" capture {ldb_in_valid ldb_in_data[*]} \
  "load-data output" launch {ldb_out_valid ldb_out_data[*]} \
]
note ""
note [format "mean clock arrival %.1f ps" $mean]
note [format "%-18s %-8s %9s %9s %9s %9s" interface side registers "min ps" "mean ps" "max ps"]
foreach {label side ports} $interfaces {
  if {$side eq "capture"} {
    set cells [get_fanout -from [get_ports $ports] -flat -only_cells -endpoints_only]
  } else {
    set cells [get_fanin -to [get_ports $ports] -flat -only_cells -startpoints_only]
  }
  set offsets {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$cell in $macros || ![dict exists $clock_pins $name] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set pin [dict get $clock_pins $name]
    lappend offsets [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 - $mean}]
  }
  if {![llength $offsets]} {
    note [format "%-18s %-8s %9s" $label $side "none"]
    fail "no $side register found for the $label"
    continue
  }
  set sorted [lsort -real $offsets]
  set sum 0.0
  foreach offset $sorted {
    set sum [expr {$sum + $offset}]
  }
  note [format "%-18s %-8s %9d %+9.1f %+9.1f %+9.1f" $label $side [llength $sorted] \
    [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}
note ""
note [captured report_clock_skew -setup -digits 1]
note [captured report_clock_skew -hold -digits 1]

# WORST PATHS
foreach check $checks {
  note ""
  note "worst [expr {$check eq "max" ? "setup" : "hold"}] path, clock network expanded"
  note [captured report_checks -path_delay $check -format full_clock_expanded -fields {slew cap} -digits 1]
}
foreach {label text} $details {
  note ""
  note "$label"
  note $text
}

if {$failures} {
  note "RECORD $mode $corner FAIL $failures"
  close $report
  puts "TIMING $mode $corner FAIL $failures"
  exit 1
}
note "RECORD $mode $corner PASS"
close $report
puts "TIMING $mode $corner PASS"
