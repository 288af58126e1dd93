source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DFU_CHECK_ODB)
read_sdc $::env(DFU_CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SUMMARY setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f cells %d cell_area_um2 %.1f slvt_pct %.1f" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] $cells $cell_area [expr {100.0 * $slvt / $cells}]]

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -format end
