CONTROL_BUILD := $(abspath $(BUILD))/ctl
CONTROL_RTL := rtl/dfu_pkg.sv rtl/dfu_secded_pkg.sv $(filter-out rtl/dfu.sv rtl/dfu_pkg.sv rtl/dfu_secded_pkg.sv,$(sort $(wildcard rtl/dfu*.sv))) rtl/dfu.sv
CONTROL_MODELS := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeregfile_128x64.sv
CONTROL_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CONTROL_LIBS := $(CONTROL_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(CONTROL_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(CONTROL_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(CONTROL_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(CONTROL_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz

.PHONY: control-lint control-synth

# Package parameters that only the datapath uses are not reported.
control-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module dfu $(CONTROL_RTL) $(CONTROL_MODELS)

# The datapath and the macro are black boxes here, so the counts cover the control alone.
control-synth: $(CONTROL_BUILD)/cells.txt

$(CONTROL_BUILD)/cells.txt: $(CONTROL_RTL) scripts/control_synth.tcl mk/control.mk
	mkdir -p $(CONTROL_BUILD)
	CONTROL_BUILD=$(CONTROL_BUILD) CONTROL_RTL="$(CONTROL_RTL)" CONTROL_LIBS="$(CONTROL_LIBS) $(CONTROL_LIB_DIR)/fakeregfile_128x64.lib" \
		yosys -q -l $(CONTROL_BUILD)/synth.log -c scripts/control_synth.tcl
	scripts/control_cells.py $(CONTROL_BUILD) > $@.tmp
	mv $@.tmp $@
	cat $@
