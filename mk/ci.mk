# CONTINUOUS INTEGRATION
# The function checks and the flow through global placement run side by side:
# sign-off takes 6 threads and the flow its pinned 8.
CI_WORK := $(abspath $(BUILD))/ci
CI_SIGNOFF := signoff run signoff/dfu.toml
CI_PLACED := $(abspath $(BUILD))/flow/results/asap7/dfu/base/3_3_place_gp.odb

.PHONY: ci ci-function ci-early ci-own ci-selftest

ci:
	@rm -rf $(CI_WORK)
	@mkdir -p $(CI_WORK)
	@$(MAKE) --no-print-directory model-test > $(CI_WORK)/model.log 2>&1 \
		&& echo "PASS model-test" || { tail -20 $(CI_WORK)/model.log; echo "FAIL model-test"; exit 1; }
	@$(MAKE) --no-print-directory ci-function > $(CI_WORK)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-flow > $(CI_WORK)/flow.log 2>&1; flow=$$?; \
	wait $$function; function_status=$$?; \
	cat $(CI_WORK)/function.log; \
	tail -25 $(CI_WORK)/flow.log; \
	test $$function_status -eq 0 && echo "PASS signoff lock,design,bench,coverage,mutants" \
		|| echo "FAIL signoff lock,design,bench,coverage,mutants"; \
	test $$flow -eq 0 && echo "PASS flow through global placement with its checks" \
		|| echo "FAIL flow through global placement with its checks"; \
	test $$function_status -eq 0 -a $$flow -eq 0
	@$(MAKE) --no-print-directory ci-early
	@$(MAKE) --no-print-directory ci-own
	@$(MAKE) --no-print-directory ci-selftest
	@echo "7 passed, 0 failed"

# The verdict must be PARTIAL (exit 0): FAIL and ERROR exit non-zero.
ci-function:
	$(CI_SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out $(CI_WORK)/signoff

ci-early: $(CI_PLACED) macro-view
	$(CI_SIGNOFF) --early $< --out $(CI_WORK)/early > $(CI_WORK)/early.log 2>&1 \
		|| { cat $(CI_WORK)/early.log; echo "FAIL signoff --early"; exit 1; }
	@tail -n 5 $(CI_WORK)/early.log
	@echo "PASS signoff --early on the globally placed database"

# Own checks that need nothing past global placement: four-state reset on the RTL,
# both datapath copies whole, gating and Vt shares of the placed netlist, and the
# serialization that the checker mutant's proof assumes.
ci-own: $(CI_PLACED)
	$(MAKE) --no-print-directory fourstate > $(CI_WORK)/fourstate.log 2>&1 \
		|| { cat $(CI_WORK)/fourstate.log; echo "FAIL fourstate"; exit 1; }
	$(MAKE) --no-print-directory copies NETLIST=$< > $(CI_WORK)/copies.log 2>&1 \
		|| { cat $(CI_WORK)/copies.log; echo "FAIL copies"; exit 1; }
	$(MAKE) --no-print-directory gating NETLIST=$< > $(CI_WORK)/gating.log 2>&1 \
		|| { cat $(CI_WORK)/gating.log; echo "FAIL gating"; exit 1; }
	$(MAKE) --no-print-directory vt NETLIST=$< > $(CI_WORK)/vt.log 2>&1 \
		|| { cat $(CI_WORK)/vt.log; echo "FAIL vt"; exit 1; }
	$(MAKE) --no-print-directory serial-watch > $(CI_WORK)/serial.log 2>&1 \
		|| { cat $(CI_WORK)/serial.log; echo "FAIL serial-watch"; exit 1; }
	@tail -n 2 $(CI_WORK)/fourstate.log $(CI_WORK)/copies.log $(CI_WORK)/gating.log $(CI_WORK)/vt.log $(CI_WORK)/serial.log
	@echo "PASS own checks: fourstate, copies, gating, vt, serial-watch"

# Each own check above, on its damaged copy of the RTL or of the synthesized netlist, must fail.
ci-selftest: $(CI_PLACED)
	$(MAKE) --no-print-directory checks-selftest > $(CI_WORK)/selftest.log 2>&1 \
		|| { tail -30 $(CI_WORK)/selftest.log; echo "FAIL checks-selftest"; exit 1; }
	@grep 'as it must' $(CI_WORK)/selftest.log
	@echo "PASS checks-selftest"
