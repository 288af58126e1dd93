export DESIGN_NAME = dfu
export DESIGN_NICKNAME = dfu
export PLATFORM = asap7

export DFU_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
export DFU_ROOT := $(abspath $(DFU_FLOW)/..)

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(DFU_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DFU_FLOW)/constraints/dfu_flow.sdc
export DFU_SDC = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# The register file has one typical view, so both corners read it; the SDC derates it by 10%.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. The stock adder map and the ABC pass inside
# synth gave slow arithmetic on this kit, so both are off and only the final ABC delay mapping runs.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_REPEATABLE_BUILD = 1

# Only the two datapath copies keep their hierarchy (scripts/synth_keep.tcl); every other module is
# flattened, whatever its size.
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(DFU_FLOW)/scripts/synth_keep.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000

# FLOORPLAN
# The outline and the macro script are made from the synthesized netlist (scripts/floorplan.py), and
# the pin script from the floorplan with its power grid (scripts/pins.py).
-include $(WORK_HOME)/floorplan/outline.mk
export DFU_FLOORPLAN = $(WORK_HOME)/floorplan
export MACRO_PLACEMENT_TCL = $(DFU_FLOORPLAN)/macros.tcl
export POST_FLOORPLAN_TCL = $(DFU_FLOW)/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(DFU_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(DFU_FLOW)/scripts/post_global_place.tcl
export DFU_SCAN_CHAINS = 16
export DFU_SCAN_CHAIN_LENGTH = 400

# Spare groups are laid so that each cell has one within the reach, 1.15 um inside the rule of 15 um for the
# spread of a group once legalized (0.9 um seen), and a spare flop within the flop reach.
export DFU_SPARE_REACH = 13.85
export DFU_SPARE_FLOP_REACH = 28
export POST_RESIZE_TCL = $(DFU_FLOW)/scripts/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(DFU_FLOW)/scripts/supply_connect.tcl

# TIMING REPAIR
# Port delays count from the mean clock arrival once the tree exists, so the stock repair right after
# the tree is skipped, and the clock tree stage's own hook reads the SDC again before it repairs.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# REPORTS
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(DFU_FLOW)/scripts/layer_rc.tcl
