# Pins are placed once the power grid exists, so that they keep off its stripes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_4_floorplan_pdn.odb 2_1_floorplan.sdc
source $::env(DFU_FLOORPLAN)/pins.tcl
orfs_write_db $::env(RESULTS_DIR)/2_floorplan.odb
orfs_write_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
