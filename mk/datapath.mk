DP_BUILD := $(BUILD)/dp
DP_COUNT ?= 20000
DP_DIGITS := 1 2 4
DP_SOURCES := rtl/dfu_pkg.sv rtl/dfu_clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.sv \
	$(sort $(wildcard rtl/dfu_dpd_*.sv rtl/dfu_bcd_*.sv rtl/dfu_dp_*.sv rtl/dfu_mul*.sv)) rtl/dfu_datapath.sv
DP_MODEL := tests/dp/gen_vectors.py model/dfu_arith.py model/dpd.py
DP_LIBS := $(DP_BUILD)/lib/.done

.PHONY: dp-test dp-synth

# UNIT BENCH
$(DP_BUILD)/directed.txt: $(DP_MODEL)
	mkdir -p $(DP_BUILD)
	$(PYTHON) tests/dp/gen_vectors.py --directed $@

$(DP_BUILD)/random.txt: $(DP_MODEL)
	mkdir -p $(DP_BUILD)
	$(PYTHON) tests/dp/gen_vectors.py --count $(DP_COUNT) --seed 7 $@

$(DP_BUILD)/obj%/Vdp_tb: $(DP_SOURCES) tests/dp/dp_tb.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 3 --top-module dp_tb \
		-Mdir $(DP_BUILD)/obj$* -GMUL_DIGITS=$* $(DP_SOURCES) tests/dp/dp_tb.sv > $(DP_BUILD)/verilate$*.log

dp-test: $(DP_BUILD)/directed.txt $(DP_BUILD)/random.txt $(foreach digits,$(DP_DIGITS),$(DP_BUILD)/obj$(digits)/Vdp_tb)
	set -e; for digits in $(DP_DIGITS); do \
		echo "MUL_DIGITS $$digits"; \
		for run in "directed.txt +rate=50 +gate=30 +seed=1" "random.txt +strict" "random.txt +rate=60 +flush=2 +gate=40 +seed=11"; do \
			set -- $$run; \
			file=$$1; \
			shift; \
			if ! $(DP_BUILD)/obj$$digits/Vdp_tb +vectors=$(DP_BUILD)/$$file "$$@" > $(DP_BUILD)/run.log 2>&1; then \
				grep -E "MISMATCH|passed|Error|fatal" $(DP_BUILD)/run.log; \
				exit 1; \
			fi; \
			grep "passed," $(DP_BUILD)/run.log; \
		done; \
	done

# TRIAL SYNTHESIS AND STAGE TIMING AT SS
$(DP_LIBS):
	mkdir -p $(DP_BUILD)/lib
	for vt in LVT RVT SLVT; do \
		for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$${vt}_SS_nldm_*.lib*; do \
			case $$lib in \
				*.gz) zcat $$lib > $(DP_BUILD)/lib/$$(basename $$lib .gz) ;; \
				*) cp $$lib $(DP_BUILD)/lib/ ;; \
			esac; \
		done; \
	done
	touch $@

$(DP_BUILD)/syn%/timing.txt: $(DP_SOURCES) tests/dp/synth.tcl tests/dp/timing.tcl $(DP_LIBS)
	mkdir -p $(DP_BUILD)/syn$*
	FLOW_HOME=$(FLOW_HOME) MUL_DIGITS=$* DP_LIB_DIR=$(DP_BUILD)/lib DP_OUT_DIR=$(DP_BUILD)/syn$* DP_VT=LVT \
		yosys -q -l $(DP_BUILD)/syn$*/yosys.log -c tests/dp/synth.tcl
	DP_LIB_DIR=$(DP_BUILD)/lib DP_OUT_DIR=$(DP_BUILD)/syn$* sta -no_splash -exit tests/dp/timing.tcl > $(DP_BUILD)/syn$*/sta.log
	test -s $@

dp-synth: $(foreach digits,$(DP_DIGITS),$(DP_BUILD)/syn$(digits)/timing.txt)
	for digits in $(DP_DIGITS); do \
		echo "MUL_DIGITS $$digits"; \
		grep -E "cells$$|DFFHQN|ICGx" $(DP_BUILD)/syn$$digits/stat.txt; \
		cat $(DP_BUILD)/syn$$digits/timing.txt; \
	done > $(DP_BUILD)/report.txt
	cat $(DP_BUILD)/report.txt
