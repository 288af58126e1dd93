include $(dir $(DESIGN_CONFIG))config.mk

# The typical corner serves only reports, for the clock-pin slew that sign-off reads there.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK TREE
export PRE_CTS_TCL = $(DFU_FLOW)/backend/pre_cts.tcl
export POST_CTS_TCL = $(DFU_FLOW)/backend/post_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# The builder gives each clock gate a tree of its own and feeds the gates like macros. Clustering the gates
# within 20 um kept their inputs' slew under 100 ps; the stock 67 um gave 190 ps and 50 ps of gate delay.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
	-macro_clustering_max_diameter 20 -macro_clustering_size 4
export DFU_PRE_REPAIR_ODB = $(RESULTS_DIR)/4_1_pre_repair.odb
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
# Repaired on global-route estimates, 17 pins reached up to 360 ps of slew at the slow corner once
# extracted, against the library's 320 ps, so repair aims 20% inside the slew and capacitance limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(DFU_FLOW)/backend/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(DFU_FLOW)/scripts/supply_connect.tcl
