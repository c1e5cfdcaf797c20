# testbench of lsync_top on the RTL: Verilator for the sign-off runs, Poppy
# for the four-state run; include from the project's Makefile

BENCH_BUILD ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD ?= 0.693
BENCH_RUNS ?= workload wrap lock release reset_mid ring errors reset_min reset_random cut_ring cut_core reset_exit
BENCH_POPPY_RUN ?= reset_min

BENCH_RTL = rtl/lsync_pkg.sv $(filter-out rtl/lsync_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = $(sort $(wildcard tb/models/*.sv))
BENCH_SOURCES = tb/lsync_tb_pkg.sv tb/lsync_tb.sv
BENCH_FILES = $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
BENCH_DATA = tests/cases/enc8b10b.hex tests/cases/frames.hex
BENCH_BINARY = $(BENCH_BUILD)/verilator/Vlsync_tb

.PHONY: bench-rtl bench-verilator bench-poppy

$(BENCH_BINARY): $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --top-module lsync_tb --Mdir $(BENCH_BUILD)/verilator $(BENCH_FILES) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || (tail -20 $(BENCH_BUILD)/verilator.log; exit 1)

# plusargs of each run; reset_random starts Verilator from a random state
bench_args = $(if $(filter reset_random,$(1)),+test=reset_min +verilator+rand+reset+2 +verilator+seed+7,+test=$(1))

# each run from the project root, +period_ns last as in sign-off; a run passes
# when its last line other than the simulator's own trailer is BENCH PASS
bench-verilator: $(BENCH_BINARY) $(BENCH_DATA)
	@printf '%s\n' $(foreach run,$(BENCH_RUNS),"$(run) $(call bench_args,$(run))") | xargs -P $(BENCH_JOBS) -L 1 sh -c \
	  '/usr/bin/time -f %e -o $(BENCH_BUILD)/$$0.seconds $(BENCH_BINARY) "$$@" +period_ns=$(BENCH_PERIOD) \
	   > $(BENCH_BUILD)/$$0.log 2>&1; true'
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  last=$$(grep -v '^- ' $(BENCH_BUILD)/$$run.log | tail -1); \
	  seconds=$$(tail -1 $(BENCH_BUILD)/$$run.seconds 2>/dev/null || echo 0); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/$$run.log; then \
	    verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-10s %-5s %6s s  %s\n' $$run $$verdict $$seconds "$$(grep '^FIGURE' $(BENCH_BUILD)/$$run.log | tr '\n' ' ')"; \
	done; \
	echo "all runs $$total s, $$failed failed"; \
	test $$failed -eq 0

$(BENCH_BUILD)/poppy.f: $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_FILES) > $@

# four states, from a start of unknowns
bench-poppy: $(BENCH_BUILD)/poppy.f $(BENCH_DATA)
	poppy sim -f $(BENCH_BUILD)/poppy.f --top lsync_tb --seed 1 \
	  +test=$(BENCH_POPPY_RUN) +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/poppy.log 2>&1; \
	status=$$?; last=$$(grep -v '^- \|^poppy: ' $(BENCH_BUILD)/poppy.log | tail -1); \
	echo "four-state $(BENCH_POPPY_RUN): exit $$status, last line: $$last"; \
	test $$status -eq 0 && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/poppy.log

bench-rtl: bench-verilator bench-poppy
