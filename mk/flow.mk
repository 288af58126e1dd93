FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/dfu/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/dfu/base
FLOW_FLOORPLAN := $(FLOW_WORK)/floorplan
FLOW_HOME ?= /opt/orfs/flow
FLOW_CONFIG := $(abspath flow/config.mk)

# Flops without a scan twin are barred as well as the platform's own list, which the
# platform sets with '=' and so only the command line can extend.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*

# The thread count is pinned, so that every run repeats exactly. Steps take a lock on the build
# folder, so that two make runs in one checkout never write the same database at once.
FLOW_LOCK = mkdir -p $(FLOW_WORK) && flock $(FLOW_WORK)/.lock
ORFS = $(FLOW_LOCK) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=8 \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SDC := $(wildcard flow/constraints/*.sdc)
FLOW_SETTINGS := flow/config.mk mk/flow.mk

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-selftest check-outline-selftest place-timing placed-image

# SYNTHESIS
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RTL) $(FLOW_SDC) $(FLOW_SETTINGS) flow/scripts/synth_keep.tcl
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# FLOORPLAN
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_FLOORPLAN)/outline.mk $(FLOW_FLOORPLAN)/macros.tcl &: $(FLOW_RESULTS)/1_synth.odb flow/scripts/floorplan.py
	mkdir -p $(FLOW_FLOORPLAN)
	$(FLOW_LOCK) openroad -python -exit -no_splash flow/scripts/floorplan.py $< $(FLOW_FLOORPLAN)

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_FLOORPLAN)/outline.mk flow/scripts/scan_swap.tcl
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_FLOORPLAN)/macros.tcl
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(ORFS) do-2_4_floorplan_pdn

$(FLOW_FLOORPLAN)/pins.tcl: $(FLOW_RESULTS)/2_4_floorplan_pdn.odb flow/scripts/pins.py
	$(FLOW_LOCK) openroad -python -exit -no_splash flow/scripts/pins.py $< $(FLOW_FLOORPLAN)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_FLOORPLAN)/pins.tcl flow/scripts/place_io.tcl
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/place_io.tcl) RUN_LOG_NAME_STEM=2_5_place_io

# PLACEMENT
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_2_place_iop.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/3_2_place_iop.odb flow/scripts/post_global_place.tcl \
		flow/scripts/scan_stitch.tcl flow/scripts/spare_cells.tcl
	$(ORFS) do-3_3_place_gp

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# CHECKS
# CI stops after global placement, where the scan chains are stitched.
ci-flow: $(FLOW_RESULTS)/3_3_place_gp.odb
	for mode in func shift flow; do \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_$$mode \
			DFU_CHECK_ODB=$< DFU_CHECK_SDC=$(abspath flow/constraints)/dfu_$$mode.sdc || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$<
	$(MAKE) --no-print-directory check-outline-selftest

FLOORPLAN_ODB ?= $(FLOW_RESULTS)/3_place.odb
FLOORPLAN_CONFIG ?= flow/config.mk

check-floorplan:
	openroad -python -exit -no_splash scripts/check_floorplan.py \
		--odb $(FLOORPLAN_ODB) --synth $(FLOW_RESULTS)/1_synth.odb --config $(FLOORPLAN_CONFIG)

# The check must fail on a routing layer above M7 and on a pin moved off its edge.
FLOORPLAN_SELFTEST := $(FLOW_WORK)/selftest

check-floorplan-selftest: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(FLOORPLAN_SELFTEST)
	sed 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(FLOORPLAN_SELFTEST)/config.mk
	! $(MAKE) --no-print-directory check-floorplan FLOORPLAN_CONFIG=$(FLOORPLAN_SELFTEST)/config.mk \
		> $(FLOORPLAN_SELFTEST)/layer.log 2>&1
	grep 'CHECK FAIL settings: MAX_ROUTING_LAYER is M8' $(FLOORPLAN_SELFTEST)/layer.log
	DFU_PLACED_ODB=$< DFU_DAMAGED_ODB=$(FLOORPLAN_SELFTEST)/moved_pin.odb \
		openroad -exit -no_splash tests/cases/floorplan_moved_pin.tcl > $(FLOORPLAN_SELFTEST)/moved_pin.log 2>&1
	! $(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(FLOORPLAN_SELFTEST)/moved_pin.odb \
		> $(FLOORPLAN_SELFTEST)/pin.log 2>&1
	grep 'CHECK FAIL pins: iss_data\[5\] is on the north edge' $(FLOORPLAN_SELFTEST)/pin.log

# The outline script must refuse a netlist that fills the fixed core to less than 51%.
check-outline-selftest: $(FLOW_RESULTS)/1_synth.odb
	mkdir -p $(FLOORPLAN_SELFTEST)/outline
	DFU_SYNTH_ODB=$< DFU_DAMAGED_ODB=$(FLOORPLAN_SELFTEST)/thin_netlist.odb \
		openroad -exit -no_splash tests/cases/floorplan_thin_netlist.tcl > $(FLOORPLAN_SELFTEST)/thin_netlist.log 2>&1
	! openroad -python -exit -no_splash flow/scripts/floorplan.py $(FLOORPLAN_SELFTEST)/thin_netlist.odb \
		$(FLOORPLAN_SELFTEST)/outline > $(FLOORPLAN_SELFTEST)/outline.log 2>&1
	grep 'is more than 1 point from 52% in the fixed outline' $(FLOORPLAN_SELFTEST)/outline.log

# Setup and hold at both corners on the placed design, in the functional mode.
place-timing: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_timing.tcl) RUN_LOG_NAME_STEM=3_place_timing \
		DFU_CHECK_ODB=$< DFU_CHECK_SDC=$(abspath flow/constraints/dfu_func.sdc)

# The picture of the placed design, with each unit in its own colour.
placed-image: $(FLOW_RESULTS)/3_place.odb
	mkdir -p doc/images
	openroad -python -exit -no_splash flow/scripts/placed_image.py $< doc/images/placed.png 640 460

# SPARE CELLS
# Count by kind and region, and the largest distance from any cell to a full group and to a spare flop.
SPARE_REACH_UM := 15
SPARE_FLOP_REACH_UM := 30

.PHONY: spares
spares:
	@test -f $(SHARES_NETLIST) || { echo "spares: no database at $(SHARES_NETLIST)"; exit 1; }
	openroad -python -exit -no_splash scripts/spare_report.py $(SHARES_NETLIST) $(SPARE_REACH_UM) $(SPARE_FLOP_REACH_UM)
