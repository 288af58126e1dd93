source $::env(DFU_FLOW)/scripts/scan_stitch.tcl
source $::env(DFU_FLOW)/scripts/spare_cells.tcl
