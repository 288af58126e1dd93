BENCH_WORK := $(BUILD)/tb
BENCH_PROGRAM := $(BENCH_WORK)/verilator/dfu_tb
BENCH_QUERY = $(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'

# The kit's cell and macro models stand in for the real views, as they do in sign-off.
BENCH_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH_RTL = $(shell $(BENCH_QUERY) '" ".join(d["files"])')
BENCH_FILES = $(shell $(BENCH_QUERY) '" ".join(d["bench"]["files"])')
BENCH_PERIOD = $(shell $(BENCH_QUERY) 'd["clocks"][0]["period_ns"]')

.PHONY: bench bench-build

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(BENCH_MODELS)
	@test -f design.json || { echo "bench: design.json is missing"; exit 1; }
	mkdir -p $(BENCH_WORK)/verilator
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
		--top-module dfu_tb -Mdir $(BENCH_WORK)/verilator -o dfu_tb \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_WORK)/build.log 2>&1 \
		|| { tail -30 $(BENCH_WORK)/build.log; exit 1; }

# Every run of design.json, one after another, with the verdict that sign-off reads.
bench: $(BENCH_PROGRAM)
	@$(BENCH_QUERY) '"\n".join(d["bench"]["plusargs"])' > $(BENCH_WORK)/runs.txt
	@test -s $(BENCH_WORK)/runs.txt || { echo "bench: design.json lists no runs"; exit 1; }
	@failed=0; \
	while read -r args; do \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		log=$(BENCH_WORK)/run.$$name.log; \
		$(BENCH_PROGRAM) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
		code=$$?; \
		last=$$(grep -v '^- \|^FIGURE \|^ *$$' $$log | tail -1); \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
			echo "PASS $$name ($${seconds:-?} s)"; \
		else \
			echo "FAIL $$name ($${seconds:-?} s): $$(grep -m1 'BENCH FAIL\|%Error\|%Fatal' $$log || echo "$$last")"; \
			failed=$$((failed + 1)); \
		fi; \
		grep '^FIGURE ' $$log | sed 's/^/    /'; \
	done < $(BENCH_WORK)/runs.txt; \
	test $$failed -eq 0 || { echo "bench: $$failed runs failed"; exit 1; }
