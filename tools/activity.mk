# clock gate activity of the workload run and the bench against widened gate
# enables, with Verilator for the two-state runs and poppy for the four-state
# run; include from the project's Makefile. This file is read before bench.mk,
# so only recipes use its variables and bench_args.

ACTIVITY_BUILD ?= build/activity
ACTIVITY_JOBS ?= 4
ACTIVITY_PERIOD ?= 0.693
ACTIVITY_TIMEOUT ?= 1800

# the workload sends an orb_reset every eight BX
ACTIVITY_ORBIT_BX ?= 8

ACTIVITY_RTL_NAMES = lsync_pkg.sv $(filter-out lsync_pkg.sv clock_gate.sv,$(notdir $(sort $(wildcard rtl/*.sv))))
ACTIVITY_BENCH = $(sort $(wildcard tb/models/*.sv)) tb/lsync_tb_pkg.sv tb/lsync_tb.sv
ACTIVITY_DATA = tests/cases/enc8b10b.hex tests/cases/frames.hex

# the simulators' closing lines and their messages for a failed assertion
ACTIVITY_MESSAGES = --trailer '^(- |poppy: )' --assertion 'Assertion failed in |\[ProcAssertFail\]'

activity_verilate = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(ACTIVITY_JOBS) \
  --top-module lsync_tb --Mdir $(1)/verilator $(2) > $(1)/verilator.log 2>&1 \
  || (tail -20 $(1)/verilator.log; exit 1)

# runs from the project root, +period_ns last as in sign-off
activity_bench = python3 scripts/gate_activity.py bench --out $(1) --jobs $(ACTIVITY_JOBS) \
  --timeout $(ACTIVITY_TIMEOUT) $(ACTIVITY_MESSAGES)
activity_run = --run $(1) '$(2)/verilator/Vlsync_tb $(call bench_args,$(1)) +period_ns=$(ACTIVITY_PERIOD)'
activity_four_state = --run $(BENCH_POPPY_RUN)_four_state \
  'poppy sim -f $(1)/poppy.f --top lsync_tb --seed 1 --threads 1 +test=$(BENCH_POPPY_RUN) +period_ns=$(ACTIVITY_PERIOD)'

.PHONY: gate-activity check-gate-windows

# the counting clock gate replaces the RTL's
ACTIVITY_GATES = $(ACTIVITY_BUILD)/gates
ACTIVITY_GATES_FILES = $(addprefix rtl/,$(ACTIVITY_RTL_NAMES)) rtl/clock_gate.sv tb/activity/clock_gate.sv \
  $(ACTIVITY_BENCH)

$(ACTIVITY_GATES)/verilator/Vlsync_tb: $(ACTIVITY_GATES_FILES)
	mkdir -p $(ACTIVITY_GATES)
	$(call activity_verilate,$(ACTIVITY_GATES),$(filter-out rtl/clock_gate.sv,$(ACTIVITY_GATES_FILES)))

gate-activity: $(ACTIVITY_GATES)/verilator/Vlsync_tb $(ACTIVITY_DATA) scripts/gate_activity.py
	$(call activity_bench,$(ACTIVITY_GATES)) --expect pass --label activity \
	  $(call activity_run,workload,$(ACTIVITY_GATES))
	python3 scripts/gate_activity.py report $(ACTIVITY_GATES)/workload.log --out $(ACTIVITY_GATES) \
	  --orbit-bx $(ACTIVITY_ORBIT_BX) $(ACTIVITY_MESSAGES)

# the unedited RTL must pass every run, and each widened enable must fail
# the bench in at least one run; a run that neither passes nor fails the
# bench, such as a time-out, fails the check
ACTIVITY_WINDOWS = $(ACTIVITY_BUILD)/windows
ACTIVITY_VARIANTS = unedited out_link0 wdata out_load

activity_variant_files = $(addprefix $(ACTIVITY_WINDOWS)/$(1)/rtl/,$(ACTIVITY_RTL_NAMES) clock_gate.sv) $(ACTIVITY_BENCH)

define activity_variant_rule
$(ACTIVITY_WINDOWS)/$(1)/verilator/Vlsync_tb: $(addprefix rtl/,$(ACTIVITY_RTL_NAMES)) rtl/clock_gate.sv $(ACTIVITY_BENCH) \
  scripts/gate_activity.py
	python3 scripts/gate_activity.py copy --rtl rtl --out $(ACTIVITY_WINDOWS)/$(1)/rtl \
	  $(if $(filter-out unedited,$(1)),--widen $(1))
	printf '%s\n' $(call activity_variant_files,$(1)) > $(ACTIVITY_WINDOWS)/$(1)/poppy.f
	$(call activity_verilate,$(ACTIVITY_WINDOWS)/$(1),$(call activity_variant_files,$(1)))
endef
$(foreach variant,$(ACTIVITY_VARIANTS),$(eval $(call activity_variant_rule,$(variant))))

activity_runs = $(foreach run,$(BENCH_RUNS),$(call activity_run,$(run),$(1))) $(call activity_four_state,$(1))

check-gate-windows: $(ACTIVITY_DATA) \
  $(foreach variant,$(ACTIVITY_VARIANTS),$(ACTIVITY_WINDOWS)/$(variant)/verilator/Vlsync_tb)
	@status=0; \
	$(foreach variant,$(ACTIVITY_VARIANTS),$(call activity_bench,$(ACTIVITY_WINDOWS)/$(variant)) \
	  --expect $(if $(filter unedited,$(variant)),pass,fail) --label $(variant) \
	  $(call activity_runs,$(ACTIVITY_WINDOWS)/$(variant)) || status=1;) \
	if [ $$status -ne 0 ]; then echo "check-gate-windows: FAIL"; else echo "check-gate-windows: pass"; fi; \
	exit $$status
