# HAND-OFF VIEWS
# Every view comes from the final database. Each timing model is written in a session with its corner alone,
# from an SDC without set_driving_cell, whose driver the model would otherwise count into every arc.
VIEWS_SOURCE ?= $(BE_FINAL)
VIEWS_WORK = $(VIEWS)/work
VIEWS_THREADS ?= 1
VIEWS_KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_MODELS = $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS)/dfu_$(mode)_$(corner).lib))
VIEWS_SDCS = $(foreach mode,func shift,$(foreach corner,ss ff,$(VIEWS)/dfu_$(mode)_$(corner).sdc))
VIEWS_FILES = $(addprefix $(VIEWS)/,dfu.gds dfu.lef dfu.v dfu.spef) $(VIEWS_SDCS) $(VIEWS_MODELS)

.PHONY: views views-check views-check-layout views-check-timing views-check-models views-check-selftest

views: $(VIEWS_FILES)
	@ls -l $^

# LIBRARIES
# Cell libraries of one corner (SS or FF). OpenSTA passes no clock through an ICG whose test enable is held
# at 1, which would leave the gated registers untimed in scan shift, so the SEQ libraries are read from
# copies whose open-gate arcs carry no condition.
views_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(VIEWS_KIT_LIB)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
		INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(VIEWS_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(VIEWS_KIT_LIB)/fakeregfile_128x64.lib
views_corner = $(if $(filter ss,$(1)),SS,FF)
VIEWS_SEQ_LIBS = $(filter $(VIEWS_WORK)/%,$(call views_libs,SS) $(call views_libs,FF))

$(VIEWS_WORK)/liberty/%.lib: $(VIEWS_KIT_LIB)/%.lib scripts/views_icg_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views_icg_liberty.py $< $@

$(VIEWS_WORK)/dfu_%_undriven.sdc: flow/constraints/dfu_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# SESSIONS
# Arguments: corner (ss or ff), mode, SDC, views to write.
define views_session
	@mkdir -p $(VIEWS_WORK)
	DFU_VIEWS=$(VIEWS) DFU_VIEWS_CORNER=$(1) DFU_VIEWS_MODE=$(2) DFU_VIEWS_SDC=$(abspath $(3)) DFU_VIEWS_WRITE='$(4)' \
		DFU_VIEWS_LIBS='$(call views_libs,$(call views_corner,$(1)))' \
		DFU_VIEWS_ODB=$(VIEWS_SOURCE)/6_final.odb DFU_VIEWS_SPEF=$(VIEWS_SOURCE)/6_final.spef \
		openroad -exit -no_splash -threads $(VIEWS_THREADS) flow/backend/write_views.tcl \
		> $(VIEWS_WORK)/$(1)_$(2)_$(subst $() ,_,$(4)).log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/$(1)_$(2)_$(subst $() ,_,$(4)).log; exit 1; }
endef

VIEWS_SESSION_INPUTS = $(VIEWS_SOURCE)/6_final.gds flow/backend/write_views.tcl $(VIEWS_SEQ_LIBS)

# Each mode's SDC keeps its drivers, and is written at each corner: its port budgets count from a reference
# register whose arrival lies nearest the mean at that corner, as in sign-off, and at FF that register is not
# the one chosen at SS (5.6 ps of setup slack apart on one database).
$(VIEWS)/dfu_func_ss.sdc $(VIEWS)/dfu.lef &: $(VIEWS_SESSION_INPUTS) flow/constraints/dfu_func.sdc
	$(call views_session,ss,func,flow/constraints/dfu_func.sdc,sdc lef)

$(VIEWS)/dfu_func_ff.sdc: $(VIEWS_SESSION_INPUTS) flow/constraints/dfu_func.sdc
	$(call views_session,ff,func,flow/constraints/dfu_func.sdc,sdc)

$(VIEWS)/dfu_shift_%.sdc: $(VIEWS_SESSION_INPUTS) flow/constraints/dfu_shift.sdc
	$(call views_session,$*,shift,flow/constraints/dfu_shift.sdc,sdc)

$(VIEWS)/dfu_func_%.lib: $(VIEWS_SESSION_INPUTS) $(VIEWS_WORK)/dfu_func_undriven.sdc
	$(call views_session,$*,func,$(VIEWS_WORK)/dfu_func_undriven.sdc,model)

$(VIEWS)/dfu_shift_%.lib: $(VIEWS_SESSION_INPUTS) $(VIEWS_WORK)/dfu_shift_undriven.sdc
	$(call views_session,$*,shift,$(VIEWS_WORK)/dfu_shift_undriven.sdc,model)

# LAYOUT, NETLIST AND PARASITICS
$(VIEWS)/dfu.gds $(VIEWS)/dfu.v $(VIEWS)/dfu.spef: $(VIEWS)/dfu.%: $(VIEWS_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $(VIEWS_SOURCE)/6_final.$* $@

# READ-BACK CHECKS
# Each view is read once by the tool that uses it and compared with the database or the sign-off figures.
VIEWS_CHECKED ?= $(VIEWS)
VIEWS_CHECK_ODB ?= $(VIEWS_SOURCE)/6_final.odb
VIEWS_CHECK_OUT ?= $(VIEWS_WORK)/check
VIEWS_EXPECTED ?= runs/signoff.csv
VIEWS_SLACK ?=
VIEWS_TOLERANCE_PS ?= 3
VIEWS_CASES ?= func:SS func:FF shift:SS shift:FF
VIEWS_TIMED_func = iss_* cpl_ready ldb_in_* rst_n
VIEWS_TIMED_shift = scan_in*
VIEWS_CUT_func = scan_en scan_in* scan_out*
VIEWS_CUT_shift = scan_en
VIEWS_SCAN_CHAINS := $(shell sed -n 's/^export DFU_SCAN_CHAINS *= *//p' flow/config.mk)
VIEWS_CHAINS_func = 0
VIEWS_CHAINS_shift = $(VIEWS_SCAN_CHAINS)
VIEWS_KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)

views-check:
	@failed=""; for part in layout timing models; do \
		$(MAKE) --no-print-directory views-check-$$part || failed="$$failed $$part"; \
	done; \
	test -z "$$failed" && echo "VIEWS PASS" || { echo "VIEWS FAIL:$$failed"; exit 1; }

# The macros' layout is not in the GDS, since the register file has no layout in the kit. It is merged at
# the core level, so the GDS check takes its cell as empty and checks where its instances stand.
views-check-layout:
	@mkdir -p $(VIEWS_CHECK_OUT) && rm -f $(VIEWS_CHECK_OUT)/database.json
	@failed=0; \
	openroad -python -exit -no_splash scripts/views_pins.py --odb $(VIEWS_CHECK_ODB) --lef $(VIEWS_CHECKED)/dfu.lef \
		--json $(VIEWS_CHECK_OUT)/database.json > $(VIEWS_CHECK_OUT)/lef.log 2>&1 || failed=1; \
	grep '^FAIL\|^LEF' $(VIEWS_CHECK_OUT)/lef.log || { tail -5 $(VIEWS_CHECK_OUT)/lef.log; failed=1; }; \
	test -s $(VIEWS_CHECK_OUT)/database.json || exit 1; \
	$(VIEWS_KLAYOUT_PYTHON) scripts/views_gds.py --gds $(VIEWS_CHECKED)/dfu.gds --json $(VIEWS_CHECK_OUT)/database.json \
		--layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --empty 'fakeregfile_*' \
		> $(VIEWS_CHECK_OUT)/gds.log 2>&1 || failed=1; \
	grep '^FAIL\|^GDS\|^note' $(VIEWS_CHECK_OUT)/gds.log || { tail -5 $(VIEWS_CHECK_OUT)/gds.log; failed=1; }; \
	test $$failed -eq 0

views-check-timing:
	@mkdir -p $(VIEWS_CHECK_OUT)
	@for run in $(VIEWS_CASES); do \
		mode=$${run%:*}; corner=$${run#*:}; lower=$$(echo $$corner | tr A-Z a-z); \
		if [ $$corner = SS ]; then libs='$(call views_libs,SS)'; else libs='$(call views_libs,FF)'; fi; \
		VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_LIBS="$$libs" VIEWS_NETLIST=$(VIEWS_CHECKED)/dfu.v \
			VIEWS_SDC=$(VIEWS_CHECKED)/dfu_$${mode}_$$lower.sdc VIEWS_SPEF=$(VIEWS_CHECKED)/dfu.spef \
			VIEWS_MODEL=$(VIEWS_CHECKED)/dfu_$${mode}_$$lower.lib \
			timeout 1800 sta -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_timing.tcl \
			> $(VIEWS_CHECK_OUT)/timing_$${mode}_$$corner.log 2>&1 \
			|| echo "Error: sta stopped with exit $$?" >> $(VIEWS_CHECK_OUT)/timing_$${mode}_$$corner.log; \
	done
	@$(PYTHON) scripts/views_slack.py $(foreach case,$(VIEWS_CASES),$(VIEWS_CHECK_OUT)/timing_$(subst :,_,$(case)).log) \
		--expected $(VIEWS_EXPECTED) $(addprefix --figure ,$(VIEWS_SLACK)) --tolerance $(VIEWS_TOLERANCE_PS) \
		--cases '$(VIEWS_CASES)'

# Reads the reference latency from the timing logs, so it runs after views-check-timing. The func models must
# carry no scan arc and the shift models one scan_in and one scan_out arc for every chain.
views-check-models:
	@test -n "$(VIEWS_SCAN_CHAINS)" || { echo "MODELS FAIL: flow/config.mk gives no DFU_SCAN_CHAINS"; exit 1; }
	@failed=0; for run in $(VIEWS_CASES); do \
		mode=$${run%:*}; corner=$${run#*:}; lower=$$(echo $$corner | tr A-Z a-z); \
		if [ $$mode = func ]; then \
			timed='$(VIEWS_TIMED_func)'; cut='$(VIEWS_CUT_func)'; chains=$(VIEWS_CHAINS_func); \
		else \
			timed='$(VIEWS_TIMED_shift)'; cut='$(VIEWS_CUT_shift)'; chains=$(VIEWS_CHAINS_shift); \
		fi; \
		$(PYTHON) scripts/views_budgets.py --model $(VIEWS_CHECKED)/dfu_$${mode}_$$lower.lib \
			--sdc $(VIEWS_CHECKED)/dfu_$${mode}_$$lower.sdc --timing $(VIEWS_CHECK_OUT)/timing_$${mode}_$$corner.log \
			--timed "$$timed" --cut "$$cut" --chains $$chains || failed=1; \
	done; test $$failed -eq 0

# SELFTEST
# Each case damages one view in a copy of the views and runs the check that reads it, which must fail with
# the line that the case names.
VIEWS_SELFTEST_OUT = $(VIEWS_WORK)/selftest
VIEWS_SELFTEST_CASES := tests/cases/views_damage.list

views-check-selftest:
	@for run in $(VIEWS_CASES); do \
		test -f $(VIEWS_CHECK_OUT)/timing_$${run%:*}_$${run#*:}.log \
			|| { echo "no timing log of $$run in $(VIEWS_CHECK_OUT): run views-check first"; exit 1; }; \
	done
	@rm -rf $(VIEWS_SELFTEST_OUT) && mkdir -p $(VIEWS_SELFTEST_OUT)
	@grep -v '^#\|^ *$$' $(VIEWS_SELFTEST_CASES) > $(VIEWS_SELFTEST_OUT)/cases.txt
	@failed=0; while read name view part cases argument expected; do \
		folder=$(VIEWS_SELFTEST_OUT)/$$name; mkdir -p $$folder; \
		for file in $(notdir $(VIEWS_FILES)); do ln -s $(abspath $(VIEWS_CHECKED))/$$file $$folder/$$file; done; \
		rm $$folder/$$view; \
		$(VIEWS_KLAYOUT_PYTHON) scripts/views_damage.py $$name $(VIEWS_CHECKED)/$$view $$folder/$$view $$argument \
			|| { echo "FAIL $$name: the view could not be damaged"; failed=1; continue; }; \
		case $$cases in all) cases='$(VIEWS_CASES)';; -) cases="";; *) cases=$$(echo $$cases | tr , ' ');; esac; \
		for run in $$cases; do cp $(VIEWS_CHECK_OUT)/timing_$${run%:*}_$${run#*:}.log $$folder/; done; \
		$(MAKE) --no-print-directory views-check-$$part VIEWS_CHECKED=$$folder VIEWS_CHECK_OUT=$$folder \
			VIEWS_CASES="$$cases" > $$folder/check.log 2>&1 < /dev/null; \
		code=$$?; \
		if [ $$code -ne 0 ] && grep -q -- "$$expected" $$folder/check.log; then \
			echo "PASS $$name: the $$part check fails, $$(grep -m1 -- "$$expected" $$folder/check.log)"; \
		else \
			echo "FAIL $$name: the $$part check gave exit $$code without '$$expected'"; tail -5 $$folder/check.log; failed=1; \
		fi; \
	done < $(VIEWS_SELFTEST_OUT)/cases.txt; test $$failed -eq 0
