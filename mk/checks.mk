CHECKS_BUILD := $(abspath $(BUILD))/checks
CHECKS_FLOW_RESULTS := $(abspath $(BUILD))/flow/results/asap7/dfu/base
CHECKS_QUERY = $(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
FLOW_HOME ?= /opt/orfs/flow
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: fourstate fourstate-netlist fourstate-selftest

# FOUR-STATE RESET SIMULATION
FOURSTATE_BUILD := $(CHECKS_BUILD)/fourstate
FOURSTATE_RTL ?= $(shell $(CHECKS_QUERY) '" ".join(d["files"])')
FOURSTATE_MODELS ?= $(sort $(wildcard tb/models/*.sv))
FOURSTATE_BENCH := tests/fourstate/fourstate_tb.sv
FOURSTATE_RUNS := "+inputs=x +scan=x" "+inputs=random +scan=random +seed=1" "+inputs=random +scan=random +seed=2"

# Arguments: name, source files, runs.
define fourstate_runs
	mkdir -p $(FOURSTATE_BUILD)
	iverilog -g2012 -o $(FOURSTATE_BUILD)/$(1).vvp -s fourstate_tb $(2) $(FOURSTATE_BENCH) \
		> $(FOURSTATE_BUILD)/$(1).compile.log 2>&1 \
		|| { grep -v 'sorry: constant selects' $(FOURSTATE_BUILD)/$(1).compile.log | head -20; exit 1; }
	@number=0; failed=0; for args in $(3); do \
		number=$$((number + 1)); \
		log=$(FOURSTATE_BUILD)/$(1).run$$number.log; \
		timeout 600 vvp -n $(FOURSTATE_BUILD)/$(1).vvp $$args > $$log 2>&1; \
		code=$$?; \
		last=$$(grep -v '^ *$$\|\$$finish called' $$log | tail -1); \
		if [ $$code -eq 0 ] && [ "$$last" = "FOURSTATE PASS" ] && ! grep -q 'FOURSTATE FAIL' $$log; then \
			echo "PASS $(1) $$args: $$(grep '^checked' $$log)"; \
		else \
			echo "FAIL $(1) $$args (exit $$code)"; grep -m10 'FOURSTATE FAIL' $$log || tail -5 $$log; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	test $$failed -eq 0
endef

fourstate:
	$(call fourstate_runs,rtl,$(FOURSTATE_RTL) $(FOURSTATE_MODELS),$(FOURSTATE_RUNS))

# A scan flop takes scan_in while scan_en is unknown, which no reset can clear,
# so the netlist is reset in functional mode with scan_en low.
FOURSTATE_NETLIST = $(or $(NETLIST),$(CHECKS_FLOW_RESULTS)/6_final.v)
NETLIST_MODELS ?= $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_TT_201020.v $(KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(KIT_VERILOG)/asap7sc7p5t_OA_RVT_TT_201020.v $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v tb/models/fakeregfile_128x64.sv
NETLIST_DERIVE ?=

fourstate-netlist:
	@test -f $(FOURSTATE_NETLIST) || { echo "fourstate-netlist: no netlist at $(FOURSTATE_NETLIST)"; exit 1; }
	mkdir -p $(FOURSTATE_BUILD)
	$(PYTHON) scripts/netlist_models.py --netlist $(FOURSTATE_NETLIST) --models $(NETLIST_MODELS) \
		$(if $(NETLIST_DERIVE),--derive $(FOURSTATE_BUILD)/derived_cells.v)
	$(call fourstate_runs,netlist,$(FOURSTATE_NETLIST) $(NETLIST_MODELS) $(if $(NETLIST_DERIVE),$(FOURSTATE_BUILD)/derived_cells.v),"+inputs=x +scan=low" "+inputs=random +scan=low +seed=1")

# The same bench on a copy of the RTL whose ras_retry flop has lost its reset must fail on ras_retry.
fourstate-selftest:
	rm -rf $(FOURSTATE_BUILD)/broken && mkdir -p $(FOURSTATE_BUILD)/broken
	cp $(FOURSTATE_RTL) $(FOURSTATE_BUILD)/broken/
	grep -q '^ *ras_retry <= 1.b0;' $(FOURSTATE_BUILD)/broken/dfu_checker.sv
	sed -i '/^ *ras_retry <= 1.b0;/d' $(FOURSTATE_BUILD)/broken/dfu_checker.sv
	! $(MAKE) --no-print-directory fourstate-broken-run > $(FOURSTATE_BUILD)/selftest.log 2>&1
	grep -q 'FOURSTATE FAIL edge 4: ras_retry is x' $(FOURSTATE_BUILD)/selftest.log
	@grep -m3 'FOURSTATE FAIL' $(FOURSTATE_BUILD)/selftest.log
	@echo "fourstate-selftest: the bench fails on the broken copy, as it must"

.PHONY: fourstate-broken-run
fourstate-broken-run:
	$(call fourstate_runs,broken,$(addprefix $(FOURSTATE_BUILD)/broken/,$(notdir $(FOURSTATE_RTL))) $(FOURSTATE_MODELS),"+inputs=x +scan=x")

# UPSET TEST
UPSET_BUILD := $(CHECKS_BUILD)/upset
UPSET_RTL ?= $(shell $(CHECKS_QUERY) '" ".join(d["files"])')
UPSET_BENCH := tests/upset/upset_tb.sv
UPSET_CASES ?= tests/cases/random_arith.txt
UPSET_RUNS := "+faults=datapath +seed=1" "+faults=datapath +seed=2" "+faults=tag +seed=1" "+faults=destination +seed=1" "+faults=opcode +seed=1"

.PHONY: upset upset-selftest upset-blind-run

# Arguments: name, source files, runs.
define upset_runs
	mkdir -p $(UPSET_BUILD)/$(1)
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
		--top-module upset_tb -Mdir $(UPSET_BUILD)/$(1) -o upset_tb $(2) $(UPSET_BENCH) \
		> $(UPSET_BUILD)/$(1).build.log 2>&1 || { tail -20 $(UPSET_BUILD)/$(1).build.log; exit 1; }
	@number=0; failed=0; for args in $(3); do \
		number=$$((number + 1)); \
		log=$(UPSET_BUILD)/$(1).run$$number.log; \
		timeout 600 $(UPSET_BUILD)/$(1)/upset_tb +cases=$(UPSET_CASES) $$args > $$log 2>&1 < /dev/null; \
		code=$$?; \
		last=$$(grep -v '^- \|^ *$$' $$log | tail -1); \
		if [ $$code -eq 0 ] && [ "$$last" = "UPSET PASS" ] && ! grep -q 'UPSET FAIL\|%Error' $$log; then \
			echo "PASS $(1) $$args: $$(grep '^upset run:.*placed' $$log | sed 's/^upset run: //')"; \
		else \
			echo "FAIL $(1) $$args (exit $$code)"; grep -m6 'UPSET FAIL\|%Error' $$log || tail -5 $$log; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	test $$failed -eq 0
endef

upset:
	$(call upset_runs,rtl,$(UPSET_RTL) $(FOURSTATE_MODELS),$(UPSET_RUNS))

# A checker that compares only the flags, condition code and write enable, and no control field,
# must let data upsets through.
UPSET_COMPARE := assign differ = |(checked_a ^ checked_b) | |(control_a ^ control_b);
UPSET_BLIND_COMPARE := assign differ = |(checked_a[70:64] ^ checked_b[70:64]);

upset-selftest:
	rm -rf $(UPSET_BUILD)/blind_rtl && mkdir -p $(UPSET_BUILD)/blind_rtl
	cp $(UPSET_RTL) $(UPSET_BUILD)/blind_rtl/
	grep -qF '$(UPSET_COMPARE)' $(UPSET_BUILD)/blind_rtl/dfu_checker.sv \
		|| { echo "upset-selftest: the checker's compare line has changed; mend this edit"; exit 1; }
	sed -i 's/$(UPSET_COMPARE)/$(UPSET_BLIND_COMPARE)/' \
		$(UPSET_BUILD)/blind_rtl/dfu_checker.sv
	grep -qF '$(UPSET_BLIND_COMPARE)' $(UPSET_BUILD)/blind_rtl/dfu_checker.sv
	! $(MAKE) --no-print-directory upset-blind-run > $(UPSET_BUILD)/selftest.log 2>&1
	grep -q 'UPSET FAIL.*completion .* is ' $(UPSET_BUILD)/selftest.log
	@grep -m3 'UPSET FAIL' $(UPSET_BUILD)/selftest.log
	@echo "upset-selftest: the bench fails on the blind checker, as it must"

upset-blind-run:
	$(call upset_runs,blind,$(addprefix $(UPSET_BUILD)/blind_rtl/,$(notdir $(UPSET_RTL))) $(FOURSTATE_MODELS),"+faults=datapath +seed=1")

# UPSET TEST ON THE NETLIST
# Icarus runs the netlist on the shift's cell models, with 10 ps on every flop output, so that no flop
# behind more clock buffers than its driver can take the driver's new value. After a hard error the
# bench resets the unit and starts the case again from its first packet. The last run aims at the valid
# bits, the multiplier's busy flag and its iteration counter, which a uniform choice seldom hits.
UPSET_NETLIST = $(or $(NETLIST),$(BE_FINAL)/6_final.v)
UPSET_NETLIST_WORK = $(UPSET_BUILD)/netlist
UPSET_NETLIST_BENCH := tests/upset/upset_netlist_tb.sv
UPSET_SEQ = $(UPSET_NETLIST_WORK)/seq_clock_to_output.v
UPSET_NETLIST_MODELS = $(patsubst $(CHECKS2_SEQ),$(UPSET_SEQ),$(CHECKS2_SHIFT_MODELS))
UPSET_NETLIST_JOBS ?= 2
UPSET_NETLIST_RUNS := "+seed=1" "+seed=2" "+cases=tests/cases/mul.txt +seed=3" "+limit=0 +restarts=8 +seed=4" \
	"+match=valid|busy|iteration +seed=5"

.PHONY: upset-netlist upset-netlist-build upset-netlist-selftest upset-netlist-blind-run

# Arguments: name, runs.
define upset_netlist_runs
	@number=0; for args in $(2); do \
		number=$$((number + 1)); \
		log=$(UPSET_NETLIST_WORK)/$(1).run$$number.log; \
		rm -f $$log $$log.code; \
		{ timeout 1200 vvp -n $(UPSET_NETLIST_WORK)/upset.vvp $$args > $$log 2>&1 < /dev/null; echo $$? > $$log.code; } & \
		if [ $$((number % $(UPSET_NETLIST_JOBS))) -eq 0 ]; then wait; fi; \
	done; \
	wait
	@number=0; failed=0; for args in $(2); do \
		number=$$((number + 1)); \
		log=$(UPSET_NETLIST_WORK)/$(1).run$$number.log; \
		code=$$(cat $$log.code 2>/dev/null); \
		last=$$(grep -v '^ *$$\|\$$finish called' $$log | tail -1); \
		copies=$$(grep -c '^  [^ ]*: [0-9]* candidate flops' $$log); \
		if [ "$$code" = 0 ] && [ "$$last" = "UPSET PASS" ] && [ "$$copies" = 2 ] && ! grep -q 'UPSET FAIL' $$log \
			&& grep -q '^upset run:.*placed' $$log; then \
			echo "PASS $(1) $$args: $$(grep '^upset run:.*placed' $$log | sed 's/^upset run: //')"; \
			grep '^  [^ ]*: [0-9]* candidate flops' $$log; \
		else \
			echo "FAIL $(1) $$args (exit $$code)"; grep -m6 'UPSET FAIL\|silent commit' $$log || tail -5 $$log; \
			grep '^  [^ ]*: [0-9]* candidate flops' $$log; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	test $$failed -eq 0
endef

upset-netlist-build:
	@test -f $(UPSET_NETLIST) || { echo "upset-netlist: no netlist at $(UPSET_NETLIST)"; exit 1; }
	$(MAKE) --no-print-directory CHECKS2_BUILD=$(UPSET_NETLIST_WORK) $(UPSET_SEQ)
	$(call checks2_models,$(UPSET_NETLIST),$(UPSET_NETLIST_MODELS),$(UPSET_NETLIST_WORK))
	@$(CHECKS_OPENROAD) scripts/upset_flops.py --netlist $(UPSET_NETLIST) --liberty $(CHECKS_LIBERTY) \
		--out $(UPSET_NETLIST_WORK)/upset_flops.svh > $(UPSET_NETLIST_WORK)/flops.log 2>&1; \
		code=$$?; grep '^upset flops:' $(UPSET_NETLIST_WORK)/flops.log || tail -5 $(UPSET_NETLIST_WORK)/flops.log; \
		test $$code -eq 0
	iverilog -g2012 -I $(UPSET_NETLIST_WORK) -o $(UPSET_NETLIST_WORK)/upset.vvp -s upset_netlist_tb \
		$(UPSET_NETLIST) $(UPSET_NETLIST_MODELS) $(UPSET_NETLIST_WORK)/derived_cells.v $(UPSET_NETLIST_BENCH) \
		> $(UPSET_NETLIST_WORK)/compile.log 2>&1 || { grep -v -i 'sorry' $(UPSET_NETLIST_WORK)/compile.log | head -20; exit 1; }

upset-netlist: upset-netlist-build
	$(call upset_netlist_runs,netlist,$(UPSET_NETLIST_RUNS))

# With copy B's result register made to follow copy A's, data upsets in copy A must commit unseen.
upset-netlist-selftest: upset-netlist-build
	! $(MAKE) --no-print-directory upset-netlist-blind-run > $(UPSET_NETLIST_WORK)/selftest.log 2>&1
	grep -q 'UPSET FAIL.*completion .* committed without a retry' $(UPSET_NETLIST_WORK)/selftest.log
	! grep -q 'no upset in flight' $(UPSET_NETLIST_WORK)/selftest.log
	@grep -m3 'UPSET FAIL' $(UPSET_NETLIST_WORK)/selftest.log
	@echo "upset-netlist-selftest: the bench fails with the compare blinded, as it must"

upset-netlist-blind-run:
	$(call upset_netlist_runs,blind,"+blind +seed=1")

# NETLIST CHECKS
# A Verilog netlist is linked against the kit's LEF; an odb is read as it is.
CHECKS_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT_LEF)/fakeregfile_128x64.lef
CHECKS_LIBERTY := $(wildcard $(KIT_LIB)/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib $(KIT_LIB)/asap7sc7p5t_DFFHQN*_SS_nldm_FAKE.lib)
CHECKS_OPENROAD := openroad -python -exit -no_splash
COPIES_NETLIST = $(or $(NETLIST),$(CHECKS_FLOW_RESULTS)/1_synth.odb)

.PHONY: copies

copies:
	@test -f $(COPIES_NETLIST) || { echo "copies: no netlist at $(COPIES_NETLIST)"; exit 1; }
	@$(CHECKS_OPENROAD) scripts/check_copies.py --netlist $(COPIES_NETLIST) --work $(CHECKS_BUILD)/copies \
		--rtl $(FOURSTATE_RTL) $(FOURSTATE_MODELS) --lef $(CHECKS_LEFS) --liberty $(CHECKS_LIBERTY)

# Twenty flops of copy B are cut out of a copy of the netlist, so the counts must differ.
COPIES_SELFTEST_NETLIST = $(or $(NETLIST),$(CHECKS_FLOW_RESULTS)/1_2_yosys.v)

.PHONY: copies-selftest
copies-selftest:
	@test -f $(COPIES_SELFTEST_NETLIST) || { echo "copies-selftest: no netlist at $(COPIES_SELFTEST_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS_BUILD)/copies
	awk '/^module/ { copy_b = ($$2 ~ /u_dp_b/) } \
		copy_b && cut < 20 && /^  DFF/ { skipping = 1; cut++ } \
		!skipping { print } \
		skipping && /^  \);/ { skipping = 0 }' $(COPIES_SELFTEST_NETLIST) > $(CHECKS_BUILD)/copies/broken.v
	! $(MAKE) --no-print-directory copies NETLIST=$(CHECKS_BUILD)/copies/broken.v > $(CHECKS_BUILD)/copies/selftest.log 2>&1
	grep -q 'copies: FAIL u_dp_a has [0-9]* flops and u_dp_b has' $(CHECKS_BUILD)/copies/selftest.log
	@grep 'u_dp_\|FAIL' $(CHECKS_BUILD)/copies/selftest.log
	@echo "copies-selftest: the check fails on the cut netlist, as it must"

# GATING AND VT SHARES
# Both read the final database unless NETLIST names another netlist or odb.
SHARES_NETLIST = $(or $(NETLIST),$(CHECKS_FLOW_RESULTS)/6_final.odb)

.PHONY: gating vt

gating:
	@test -f $(SHARES_NETLIST) || { echo "gating: no netlist at $(SHARES_NETLIST)"; exit 1; }
	@$(CHECKS_OPENROAD) scripts/check_clock_gating.py --netlist $(SHARES_NETLIST) \
		--lef $(CHECKS_LEFS) --liberty $(CHECKS_LIBERTY)

vt:
	@test -f $(SHARES_NETLIST) || { echo "vt: no netlist at $(SHARES_NETLIST)"; exit 1; }
	@$(CHECKS_OPENROAD) scripts/check_vt_mix.py --netlist $(SHARES_NETLIST) --lef $(CHECKS_LEFS)

# Copies of a Verilog netlist with copy B's flops clocked straight from clk, and
# with every RVT cell swapped for its SLVT twin, must fail.
SHARES_SELFTEST_NETLIST = $(or $(NETLIST),$(CHECKS_FLOW_RESULTS)/1_2_yosys.v)

.PHONY: gating-selftest vt-selftest

gating-selftest:
	@test -f $(SHARES_SELFTEST_NETLIST) || { echo "gating-selftest: no netlist at $(SHARES_SELFTEST_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS_BUILD)/shares
	awk '/^module/ { copy_b = ($$2 ~ /u_dp_b/) } \
		/^  (DFF|SDF)/ { flop = copy_b } /^  \);/ { flop = 0 } \
		flop { sub(/\.CLK\([^)]*\)/, ".CLK(clk)") } { print }' \
		$(SHARES_SELFTEST_NETLIST) > $(CHECKS_BUILD)/shares/ungated.v
	! $(MAKE) --no-print-directory gating NETLIST=$(CHECKS_BUILD)/shares/ungated.v > $(CHECKS_BUILD)/shares/gating_selftest.log 2>&1
	grep -q 'gating: FAIL' $(CHECKS_BUILD)/shares/gating_selftest.log
	@grep 'behind\|FAIL' $(CHECKS_BUILD)/shares/gating_selftest.log
	@echo "gating-selftest: the check fails on the ungated copy, as it must"

vt-selftest:
	@test -f $(SHARES_SELFTEST_NETLIST) || { echo "vt-selftest: no netlist at $(SHARES_SELFTEST_NETLIST)"; exit 1; }
	mkdir -p $(CHECKS_BUILD)/shares
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(SHARES_SELFTEST_NETLIST) > $(CHECKS_BUILD)/shares/slvt.v
	! $(MAKE) --no-print-directory vt NETLIST=$(CHECKS_BUILD)/shares/slvt.v > $(CHECKS_BUILD)/shares/vt_selftest.log 2>&1
	grep -q 'vt: FAIL SLVT' $(CHECKS_BUILD)/shares/vt_selftest.log
	@grep 'FAIL' $(CHECKS_BUILD)/shares/vt_selftest.log
	@echo "vt-selftest: the check fails on the SLVT copy, as it must"

# Every own check above on its damaged input, each of which must fail.
.PHONY: checks-selftest
checks-selftest: fourstate-selftest upset-selftest copies-selftest gating-selftest vt-selftest serial-watch-selftest
