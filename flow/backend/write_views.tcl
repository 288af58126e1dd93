source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# One corner and one mode a session. With several corners loaded, the fast model took the slow clock-to-output.
set corner $::env(CORNERS)
set mode $::env(DFU_VIEWS_MODE)
set views $::env(DFU_VIEWS)
read_db $::env(DFU_VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(DFU_VIEWS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(DFU_VIEWS_SPEF)]} {
  read_spef $::env(DFU_VIEWS_SPEF)
} else {
  estimate_parasitics -placement
}
write_sdc -no_timestamp $views/dfu_$mode.sdc

if {$mode eq "func"} {
  # The model counts source latency into every arc, so it is set to zero here.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name dfu_$corner -cell_name dfu $views/dfu_$corner.lib
}
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dfu.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/dfu.v
}
