source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# EXTRACTION OF A ROUND
# Extraction drops the router's patch wires in memory, so a round's database is extracted in a session of its
# own that writes no database.
if {[env_var_exists_and_non_empty DFU_ECO_EXTRACT]} {
  read_db $::env(DFU_ECO_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(DFU_ECO_EXTRACT)
  exit
}

set start [clock seconds]
set editing [env_var_exists_and_non_empty DFU_ECO_EDITS]
set repairing [env_var_exists_and_non_empty DFU_ECO_HOLD_MARGIN]
if {$editing == $repairing} {
  puts "eco round: FAIL give either DFU_ECO_EDITS or DFU_ECO_HOLD_MARGIN"
  exit 1
}
set spef $::env(DFU_ECO_SPEF)
if {[llength $spef] == 1} {
  set spef [lrepeat [llength $::env(CORNERS)] $spef]
}
if {[llength $spef] != [llength $::env(CORNERS)]} {
  puts "eco round: FAIL DFU_ECO_SPEF names [llength $spef] files for the corners $::env(CORNERS)"
  exit 1
}

# ROUTED DATABASE
read_db $::env(DFU_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# PARASITICS AND CONSTRAINTS
# The SDC finds its reference register from the clock arrivals, so the parasitics are read before it and again
# after it. Nets that the round adds or changes are then estimated from placement, and every other net keeps
# its extracted parasitics.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) file $::spef {
    read_spef -corner $corner $file
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(DFU_SDC)
set_propagated_clock [all_clocks]
read_parasitics
est::set_parasitics_src placement

proc worst_slack {side corner} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# SNAPSHOTS
proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_snapshot {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# FILL
set fill_before [llength [lsearch -all -inline -exact [lmap inst [$block getInsts] {[$inst getMaster] isFiller}] 1]]
remove_fillers
puts "eco round: $fill_before fill cells removed"

# EDITS OR HOLD REPAIR
set cells_before [cell_snapshot $block]
set nets_before [net_snapshot $block]
global_route -start_incremental

if {$editing} {
  source $::env(DFU_ECO_EDITS)
} else {
  set hold_margin $::env(DFU_ECO_HOLD_MARGIN)
  set setup_margin [expr {[env_var_exists_and_non_empty DFU_ECO_SETUP_MARGIN] ? $::env(DFU_ECO_SETUP_MARGIN) : 0}]
  set under [llength [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "eco round: hold fast %.2f ps, setup slow %.2f ps, %d endpoints under %s ps at fast before repair" \
    [worst_slack min fast] [worst_slack max slow] $under $hold_margin]

  # The kit's HB delay cells are freed for hold, as in the tree stage.
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells HB*]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  puts [format "eco round: hold fast %.2f ps, setup slow %.2f ps after repair, estimated on the new nets" \
    [worst_slack min fast] [worst_slack max slow]]
}

# LEGALIZATION
# Only new and resized cells may move. Every other placed cell is locked for the legalizer and placed again
# after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]
      || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set cells_after [cell_snapshot $block]
set added {}
set resized 0
set moved 0
set changed_cells {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    dict incr added [lindex $cell 0]
    lappend changed_cells $name
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $cell 0]} {
    incr resized
    lappend changed_cells $name
  }
  if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
    incr moved
    lappend changed_cells $name
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}
set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
puts "eco round: $added_count cells added, $resized resized, $moved moved, $removed removed"
foreach {master count} [lsort -stride 2 -index 0 $added] {
  puts "eco round: added $count $master"
}

# WIRES OF CHANGED NETS
set nets_after [net_snapshot $block]
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [lsort -unique $changed_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental

proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr count
    }
  }
  return $count
}
puts "eco round: [dict size $touched] nets changed, $destroyed wires destroyed, [unrouted_nets $block] nets to route"

# DETAILED ROUTE
# The flow's own settings. Nets that keep their wires are read as routed, and the router's first passes route
# only the others.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
  lappend route_args -drc_report_iter_step 5
}
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/eco_round_drc.rpt \
  -output_maze $::env(OBJECTS_DIR)/eco_round_maze.log] $route_args]

# The router can stop with DRT-1231 (a pin without access point) on a net that the round did not touch. That
# net loses its wires too and the router runs again.
set router_runs 0
proc route {block arguments} {
  while {1} {
    incr ::router_runs
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    set counts [lmap {- count} [regexp -all -inline {Number of violations = (\d+)} $log] {set count}]
    puts "eco round: router run $::router_runs, violations after each pass: [join $counts {, }]"
    if {!$failed} {
      return
    }
    set pins [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
    if {![llength $pins] || $::router_runs >= 4} {
      puts "eco round: FAIL detailed route stopped: $message"
      exit 1
    }
    foreach pin [lsort -unique $pins] {
      set term [$block findITerm $pin]
      set net [expr {$term eq "NULL" ? [[$block findBTerm [string range $pin 4 end]] getNet] : [$term getNet]}]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco round: DRT-1231 at $pin, wires of [$net getName] destroyed"
    }
  }
}
route $block $route_args

if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set antenna_rounds 1
  if {[repair_antennas]} {
    route $block $route_args
  }
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    route $block $route_args
    incr antenna_rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_round_antennas.log
set violations [drt::detailed_route_num_drvs]

# FILL AND SUPPLIES
if {$fill_before > 0} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  set fill_after [llength [lsearch -all -inline -exact [lmap inst [$block getInsts] {[$inst getMaster] isFiller}] 1]]
  puts "eco round: $fill_after fill cells placed"
}
global_connect

# RESULT
set peak 0
set status [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+)} [read $status] - peak
close $status
puts [format "eco round: %d route violations, peak memory %.1f GB, %.1f minutes" $violations \
  [expr {$peak / 1048576.0}] [expr {([clock seconds] - $start) / 60.0}]]
if {$violations > 0 || ![design_is_routed]} {
  write_db [file rootname $::env(DFU_ECO_OUT)]-failed.odb
  puts "eco round: FAIL the routed database has violations or open nets"
  exit 1
}
write_db $::env(DFU_ECO_OUT)
