FORMAL_BUILD := $(abspath $(BUILD))/formal
FORMAL_BAD := $(FORMAL_BUILD)/bad

.PHONY: formal formal-proofs formal-selftest formal-mutants

# Run with make -j3 at most. Every proof engine is single-threaded.
formal: formal-proofs formal-selftest

# SEC-DED TASKS
# The double-error tasks take the first inverted bit in slices of eight, as in secded.sby.
SECDED_TASKS := $(foreach code,queue:112 completion:88,\
	$(word 1,$(subst :, ,$(code)))_clean $(word 1,$(subst :, ,$(code)))_single \
	$(foreach first,$(shell seq 0 8 $(word 2,$(subst :, ,$(code)))),$(word 1,$(subst :, ,$(code)))_double_$(first)))
SECDED_SOURCES := formal/secded.sby formal/secded_props.sv rtl/dfu_secded_pkg.sv rtl/dfu_secded_encoder.sv rtl/dfu_secded_decoder.sv
CHECKER_SOURCES := formal/checker.sby formal/checker_props.sv rtl/dfu_pkg.sv rtl/dfu_clock_gate.sv rtl/dfu_checker.sv \
	tb/models/ICGx2_ASAP7_75t_L.sv

# PROOFS
# sby exits non-zero on a failed, undecided or timed-out proof, and the status
# file must say PASS as well.
formal-proofs: $(SECDED_TASKS:%=$(FORMAL_BUILD)/secded_%.pass) $(FORMAL_BUILD)/checker_prove.pass \
	$(FORMAL_BUILD)/checker_cover.pass
	@echo "formal: $(words $^) runs passed"

$(FORMAL_BUILD)/secded_%.pass: $(SECDED_SOURCES)
	@mkdir -p $(FORMAL_BUILD)
	@rm -f $@
	@sby -f -d $(FORMAL_BUILD)/secded_$* formal/secded.sby $* > $(FORMAL_BUILD)/secded_$*.log 2>&1 \
		|| { echo "FAIL secded $*"; grep 'summary\|ERROR' $(FORMAL_BUILD)/secded_$*.log | tail -8; exit 1; }
	@grep -q '^PASS' $(FORMAL_BUILD)/secded_$*/status
	@echo "PASS secded $* ($$(cut -d' ' -f3 $(FORMAL_BUILD)/secded_$*/status) s)"
	@touch $@

$(FORMAL_BUILD)/checker_%.pass: $(CHECKER_SOURCES)
	@mkdir -p $(FORMAL_BUILD)
	@rm -f $@
	@sby -f -d $(FORMAL_BUILD)/checker_$* formal/checker.sby $* > $(FORMAL_BUILD)/checker_$*.log 2>&1 \
		|| { echo "FAIL checker $*"; grep 'summary\|ERROR' $(FORMAL_BUILD)/checker_$*.log | tail -8; exit 1; }
	@grep -q '^PASS' $(FORMAL_BUILD)/checker_$*/status
	@echo "PASS checker $* ($$(cut -d' ' -f3 $(FORMAL_BUILD)/checker_$*/status) s)"
	@touch $@

# BAD INPUTS
# Each run takes a damaged copy of one RTL file and must end in FAIL, with a
# counterexample. An edit that no longer matches the RTL stops the run.
SECDED_DAMAGE := s/assign syndrome = expected\[6:0\] ^ check\[6:0\];/assign syndrome = expected[6:0] ^ check[6:0] ^ data[5];/
CHECKER_DAMAGE_tag := s/assign tag = a_valid ? a_side.tag : b_side.tag;/assign tag = a_side.tag;/
CHECKER_DAMAGE_flush := s/assign check = (a_valid | b_valid) & ~flush & ~hard_error;/assign check = (a_valid | b_valid) \& ~hard_error;/
CHECKER_DAMAGE_hold := s/hard_error <= hard_error | hard;/hard_error <= hard;/
CHECKER_DAMAGE_limit := s/assign at_limit = retry_count == retry_limit;/assign at_limit = retry_count > retry_limit;/
CHECKER_DAMAGE_lone := s/assign mismatch = (a_valid ^ b_valid) | (a_valid & differ);/assign mismatch = a_valid \& differ;/
CHECKER_DAMAGE_exclusive := s/assign commit = pass | fail;/assign commit = pass | fail | retry;/
CHECKER_DAMAGE_noflush := s/flush <= retry | trap | hard;/flush <= 0;/
CHECKER_DAMAGED := tag flush hold limit lone exclusive

.SECONDARY: $(foreach damage,$(CHECKER_DAMAGED) noflush,$(FORMAL_BAD)/dfu_checker_$(damage).sv $(FORMAL_BAD)/checker_$(damage).sby)

formal-selftest: $(SECDED_TASKS:%=$(FORMAL_BAD)/secded_%.fail) $(CHECKER_DAMAGED:%=$(FORMAL_BAD)/checker_prove_%.fail) \
	$(FORMAL_BAD)/checker_cover_noflush.fail
	@echo "formal-selftest: $(words $^) runs failed as they must"

$(FORMAL_BAD)/dfu_secded_decoder.sv: rtl/dfu_secded_decoder.sv mk/formal.mk
	@mkdir -p $(@D)
	@sed '$(SECDED_DAMAGE)' $< > $@
	@! cmp -s $< $@ || { echo "formal-selftest: the decoder edit matches nothing"; rm $@; exit 1; }

$(FORMAL_BAD)/secded.sby: formal/secded.sby $(FORMAL_BAD)/dfu_secded_decoder.sv
	@sed 's# rtl/dfu_secded_decoder.sv# $(FORMAL_BAD)/dfu_secded_decoder.sv#' $< > $@

$(FORMAL_BAD)/secded_%.fail: $(FORMAL_BAD)/secded.sby $(SECDED_SOURCES)
	@rm -f $@
	@sby -f -d $(FORMAL_BAD)/secded_$* $< $* > $(FORMAL_BAD)/secded_$*.log 2>&1 || true
	@grep -q '^FAIL' $(FORMAL_BAD)/secded_$*/status \
		|| { echo "SELFTEST FAIL secded $*: damaged decoder not caught"; exit 1; }
	@touch $@

$(FORMAL_BAD)/dfu_checker_%.sv: rtl/dfu_checker.sv mk/formal.mk
	@mkdir -p $(@D)
	@sed '$(CHECKER_DAMAGE_$*)' $< > $@
	@! cmp -s $< $@ || { echo "formal-selftest: the checker edit $* matches nothing"; rm $@; exit 1; }

$(FORMAL_BAD)/checker_%.sby: formal/checker.sby $(FORMAL_BAD)/dfu_checker_%.sv
	@sed 's# rtl/dfu_checker.sv# $(FORMAL_BAD)/dfu_checker_$*.sv#' $< > $@

$(FORMAL_BAD)/checker_prove_%.fail: $(FORMAL_BAD)/checker_%.sby $(CHECKER_SOURCES)
	@rm -f $@
	@sby -f -d $(FORMAL_BAD)/checker_prove_$* $< prove > $(FORMAL_BAD)/checker_prove_$*.log 2>&1 || true
	@grep -q '^FAIL' $(FORMAL_BAD)/checker_prove_$*/status \
		|| { echo "SELFTEST FAIL checker prove: damage $* not caught"; exit 1; }
	@echo "caught checker damage $*: $$(grep -m1 'failed assertion' $(FORMAL_BAD)/checker_prove_$*.log | sed 's/.* at //')"
	@touch $@

# Without a flush cycle the flush cover is unreachable, so this cover run must fail.
$(FORMAL_BAD)/checker_cover_%.fail: $(FORMAL_BAD)/checker_%.sby $(CHECKER_SOURCES)
	@rm -f $@
	@sby -f -d $(FORMAL_BAD)/checker_cover_$* $< cover > $(FORMAL_BAD)/checker_cover_$*.log 2>&1 || true
	@grep -q '^FAIL' $(FORMAL_BAD)/checker_cover_$*/status \
		|| { echo "SELFTEST FAIL checker cover: damage $* not caught"; exit 1; }
	@touch $@

# The two sampled mutants that the bench cannot catch, each proven to change no port, and each proof
# seen to fail on a damaged copy. About 17 minutes on 3 threads.
formal-mutants:
	sh formal/mutants.sh $(FORMAL_BUILD)/mutants 3

# SERIALIZATION WATCH
# The checker mutant's proof in formal-mutants assumes that the completion buffer is never written
# in the second cycle after a CONFIG's commit. Every bench run checks that with a watch bound into
# the unit, and the watch must see CONFIG commits.
SERIAL_WORK := $(abspath $(BUILD))/serial

.PHONY: serial-watch serial-watch-selftest serial-watch-broken-run

# Arguments: name, RTL files.
define serial_runs
	mkdir -p $(SERIAL_WORK)/$(1)
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
		--top-module dfu_tb -Mdir $(SERIAL_WORK)/$(1) -o dfu_tb $(2) $(BENCH_MODELS) $(BENCH_FILES) formal/serial_watch.sv \
		> $(SERIAL_WORK)/$(1).build.log 2>&1 || { tail -20 $(SERIAL_WORK)/$(1).build.log; exit 1; }
	$(BENCH_QUERY) '"\n".join(d["bench"]["plusargs"])' > $(SERIAL_WORK)/$(1).runs.txt
	@commits=0; failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/=/-/g'); \
		log=$(SERIAL_WORK)/$(1).$$name.log; \
		$(SERIAL_WORK)/$(1)/dfu_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
		summary=$$(grep '^serial watch: ' $$log | tail -1); \
		last=$$(grep -v '^- \|^FIGURE \|^serial watch: \|^ *$$' $$log | tail -1); \
		if [ -z "$$summary" ]; then \
			echo "FAIL $$name: the watch printed no summary"; failed=$$((failed + 1)); \
		elif grep -q 'SERIAL FAIL' $$log; then \
			echo "FAIL $$name: $$(grep -m1 'SERIAL FAIL' $$log)"; failed=$$((failed + 1)); \
		elif [ "$$last" != "BENCH PASS" ]; then \
			echo "FAIL $$name: the bench did not pass"; failed=$$((failed + 1)); \
		else \
			echo "PASS $$name: $${summary#serial watch: }"; \
		fi; \
		commits=$$((commits + $$(echo "$$summary" | sed -n 's/^serial watch: \([0-9]*\) CONFIG.*/\1/p'))); \
	done < $(SERIAL_WORK)/$(1).runs.txt; \
	echo "serial watch: $$commits CONFIG commits watched"; \
	test $$commits -gt 0 || { echo "serial watch: FAIL no CONFIG commit was watched"; exit 1; }; \
	test $$failed -eq 0
endef

serial-watch:
	$(call serial_runs,rtl,$(BENCH_RTL))

# A copy of the RTL whose S2 lets a packet follow a CONFIG before its commit must trip the watch.
serial-watch-selftest:
	rm -rf $(SERIAL_WORK)/broken_rtl && mkdir -p $(SERIAL_WORK)/broken_rtl
	cp $(BENCH_RTL) $(SERIAL_WORK)/broken_rtl/
	grep -q '& ~config_in_flight & ~flush' $(SERIAL_WORK)/broken_rtl/dfu_issue.sv
	sed -i 's/ & ~config_in_flight & ~flush/ \& ~flush/' $(SERIAL_WORK)/broken_rtl/dfu_issue.sv
	! $(MAKE) --no-print-directory serial-watch-broken-run > $(SERIAL_WORK)/selftest.log 2>&1
	grep -q 'SERIAL FAIL' $(SERIAL_WORK)/selftest.log
	@grep -m3 'SERIAL FAIL' $(SERIAL_WORK)/selftest.log
	@echo "serial-watch-selftest: the watch trips on the broken hold, as it must"

serial-watch-broken-run:
	$(call serial_runs,broken,$(addprefix $(SERIAL_WORK)/broken_rtl/,$(notdir $(BENCH_RTL))))
