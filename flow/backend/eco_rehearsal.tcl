source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(DFU_FLOW)/backend/eco_rehearsal_common.tcl

# ROUTED DATABASE
# The reference register of the port delays is found from the clock arrivals, so the parasitics are read
# before the SDC and again after it.
read_db $::env(DFU_ECO_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(DFU_ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(DFU_ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(DFU_ECO_SPEF)
}
set block [ord::get_db_block]
set work $::env(DFU_ECO_WORK)
file mkdir $work

set hold_target $::env(DFU_ECO_HOLD_TARGET)
set endpoint_limit $::env(DFU_ECO_ENDPOINTS)
set spare_reach $::env(DFU_ECO_SPARE_REACH)
set setup_reserve $::env(DFU_ECO_SETUP_RESERVE)
set held_level [[[ord::get_db_tech] findLayer $::env(DFU_ECO_TOP_LAYER)] getRoutingLevel]

proc setup_slack {pin} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -to $pin -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

puts [format "eco rehearsal: before, hold %.2f ps at fast, setup %.2f ps at slow" \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -max -corner slow]]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
  utl::error FLW 851 "[$inst getName] has no signal $direction pin."
}

# ENDPOINTS
# Hold at FF is read for the D pins of flops only. Scan inputs, macro pins and ports are left to the flow.
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_target -sort_by_slack]
set below [llength $paths]
set endpoints {}
foreach path $paths {
  set pin [get_property $path endpoint]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[get_property $pin lib_pin_name] ne "D" || ![[$inst getMaster] isSequential]} {
    continue
  }
  lappend endpoints [list [get_full_name $pin] $inst [get_property $path slack]]
}
puts [format "eco rehearsal: hold target %.1f ps at fast, %d endpoints below it, %d of them flop D pins" \
  $hold_target $below [llength $endpoints]]
if {![llength $endpoints]} {
  puts "eco rehearsal: FAIL no flop D pin below the hold target"
  exit 1
}

# SPARES
# A spare is free while its input is still on its group's tie net. Its group is that tie net.
set spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || ![regexp {^(BUF|INV)x} $master - kind]} {
    continue
  }
  set tie [[signal_pin $inst INPUT] getNet]
  if {$tie eq "NULL" || [set driver [$tie getFirstOutput]] eq "NULL"
      || ![string match TIE* [[[$driver getInst] getMaster] getName]] || [wire_top_level $tie] > $held_level} {
    continue
  }
  lappend spares [list $inst $kind $tie {*}[centre $inst]]
}
puts "eco rehearsal: [llength $spares] free spare buffers and inverters"

# CHOICE
# Each endpoint takes the nearest free buffer, or an inverter pair of one group where that is nearer.
# An endpoint is passed over if its D net reaches a held layer, since rerouting it would change that
# layer, or if its setup slack could not take the added delay.
proc distance {spare x y} {
  lassign $spare - - - sx sy
  return [expr {hypot($sx - $x, $sy - $y) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Spares whose nets could not be routed clean in an earlier attempt are set aside.
set avoided [dict create]
set avoided_file [open $work/avoided.txt]
foreach name [split [string trim [read $avoided_file]] \n] {
  dict set avoided $name 1
}
close $avoided_file

set used [dict create]
set chosen {}
set skipped [dict create]
foreach endpoint $endpoints {
  if {[llength $chosen] >= $endpoint_limit} {
    break
  }
  lassign $endpoint pin_name inst hold_before
  set d_pin [$inst findITerm D]
  set d_net [$d_pin getNet]
  if {[$d_net isSpecial] || [$d_net isDoNotTouch] || [$d_net getSigType] ne "SIGNAL"} {
    dict incr skipped "net not editable"
    continue
  }
  if {[wire_top_level $d_net] > $held_level} {
    dict incr skipped "D net above $::env(DFU_ECO_TOP_LAYER)"
    continue
  }
  set setup_before [setup_slack [get_pins $pin_name]]
  if {$setup_before < $setup_reserve} {
    dict incr skipped "setup slack under $setup_reserve ps"
    continue
  }
  lassign [centre $inst] x y
  set best {}
  set best_distance 1e9
  foreach spare $spares {
    lassign $spare spare_inst kind tie
    if {[dict exists $used [$spare_inst getName]] || [dict exists $avoided [$spare_inst getName]]} {
      continue
    }
    set gap [distance $spare $x $y]
    if {$kind eq "BUF" && $gap < $best_distance} {
      set best [list $spare]
      set best_distance $gap
    } elseif {$kind eq "INV"} {
      foreach partner $spares {
        lassign $partner partner_inst partner_kind partner_tie
        if {$partner_inst eq $spare_inst || $partner_kind ne "INV" || $partner_tie ne $tie
            || [dict exists $used [$partner_inst getName]] || [dict exists $avoided [$partner_inst getName]]} {
          continue
        }
        set pair_gap [expr {max($gap, [distance $partner $x $y])}]
        if {$pair_gap < $best_distance} {
          set best [list $spare $partner]
          set best_distance $pair_gap
        }
      }
    }
  }
  if {$best_distance > $spare_reach} {
    dict incr skipped "no free spare within $spare_reach um"
    continue
  }
  foreach spare $best {
    dict set used [[lindex $spare 0] getName] 1
  }
  lappend chosen [list $pin_name $inst $hold_before $setup_before $best $best_distance]
}
dict for {reason count} $skipped {
  puts "eco rehearsal: $count endpoints passed over, $reason"
}

# CONNECTIONS
# The D net now drives the spare, and the spare drives the D pin on a net of its own. Spares and their tie
# nets are dont_touch, so the flag is lifted for the edit and put back on the tie nets after.
set changed [dict create]
set ties [dict create]
set records {}
set index 0
foreach choice $chosen {
  lassign $choice pin_name inst hold_before setup_before spare_list gap
  incr index
  set d_pin [$inst findITerm D]
  set source [$d_pin getNet]
  dict set changed [$source getName] $source
  set nets [list [$source getName]]
  set names {}
  set last [llength $spare_list]
  set position 0
  foreach spare $spare_list {
    lassign $spare spare_inst kind tie
    incr position
    dict set changed [$tie getName] $tie
    dict set ties [$tie getName] $tie
    set net_name eco_hold_${index}[expr {$position < $last ? "_inverted" : ""}]
    lappend nets [$tie getName] $net_name
    $spare_inst setDoNotTouch 0
    $tie setDoNotTouch 0
    set input [signal_pin $spare_inst INPUT]
    $input disconnect
    $input connect $source
    if {[$block findNet $net_name] ne "NULL"} {
      utl::error FLW 858 "Net $net_name is already in the database."
    }
    set source [odb::dbNet_create $block $net_name]
    dict set changed [$source getName] $source
    [signal_pin $spare_inst OUTPUT] connect $source
    lappend names [$spare_inst getName]
  }
  $d_pin disconnect
  $d_pin connect $source
  puts [format "eco rehearsal: endpoint %s hold %.2f ps at fast, setup %.2f ps at slow, %s at %.1f um" \
    $pin_name $hold_before $setup_before [join $names " and "] $gap]
  lappend records [list $pin_name $hold_before $setup_before $names $gap $nets]
}
dict for {name net} $ties {
  $net setDoNotTouch 1
}
puts "eco rehearsal: [llength $chosen] endpoints take [dict size $used] spares, [dict size $changed] nets to route"
if {![llength $chosen]} {
  puts "eco rehearsal: FAIL no endpoint could take a spare"
  exit 1
}

# UNROUTED NETS
# Every net whose pins changed loses its wire and guides. The scratch session routes them again.
foreach {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}

set records_file [open $work/endpoints.txt w]
puts $records_file [join $records \n]
close $records_file
set nets_file [open $work/nets.txt w]
puts $nets_file [join [dict keys $changed] \n]
close $nets_file
write_db $work/edit.odb

# The DEF reader refuses the soft placement blockages with a density that write_def gives, and routing needs
# no placement blockage, so the DEF for the scratch session goes without them.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_def $work/edit.def
