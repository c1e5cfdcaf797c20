# comparison of the working tree's RTL with release 1.4's, at every port of
# lsync_top and of each link_group instance, on every cycle, in four states;
# the lane mends of releases 1.6, 1.7 and 1.8 are applied to the reference as
# well, since they change the ports wherever the stimulus reaches them;
# include from the project's Makefile
#
#   make check-compare                      the whole run list, on rtl/
#   make check-compare COMPARE_OLD_CHANGE=  against release 1.4 as released
#   make check-compare COMPARE_NEW=c6a03a7  the reference against a commit
#   make check-compare COMPARE_RUNS=ring,sweep_errors
#   make check-compare COMPARE_BAD='out_stage.sv:s/PATTERN/REPLACEMENT/'
#                                           a wrong copy of the new release,
#                                           which must fail
#   make check-compare-bad                  the built-in wrong copy, which
#                                           passes only if every run fails on
#                                           a difference

COMPARE_BUILD ?= build/compare
COMPARE_JOBS ?= 2
COMPARE_TIMEOUT ?= 900
COMPARE_OLD ?= c6a03a7
COMPARE_OLD_CHANGE ?= 699da65:541164c
COMPARE_NEW ?=
COMPARE_RUNS ?=
COMPARE_BAD ?=
COMPARE_SEED ?= 1

# the simulator in four states, one thread a run, in the form the script takes
export COMPARE_SIMULATOR ?= poppy sim --threads 1 --build-threads 1 --seed {seed} --top {top} {files}

# the built-in wrong copy: the output stage's registers of the new release
# miss the cycle after a window, which loads the zeros
COMPARE_BAD_EDIT ?= out_stage.sv:s/assign out_load = valid_early \|\| out_valid \|\| core_reset;/assign out_load = valid_early || core_reset;/
COMPARE_BAD_RUNS ?= workload,reset_min

# the edits reach the script through the environment, which keeps their quotes
export COMPARE_BAD
export COMPARE_BAD_EDIT

compare_args = --old-commit $(COMPARE_OLD) $(if $(COMPARE_OLD_CHANGE),--old-change $(COMPARE_OLD_CHANGE)) \
  $(if $(COMPARE_NEW),--new-commit $(COMPARE_NEW)) \
  --jobs $(COMPARE_JOBS) --timeout $(COMPARE_TIMEOUT) --seed $(COMPARE_SEED)

.PHONY: check-compare check-compare-bad print-COMPARE_SIMULATOR

print-COMPARE_SIMULATOR:
	@echo '$(COMPARE_SIMULATOR)'

check-compare:
	python3 scripts/compare_rtl.py $(compare_args) --build $(COMPARE_BUILD)/$(if $(COMPARE_BAD),bad,main) \
	  $(if $(COMPARE_RUNS),--runs $(COMPARE_RUNS)) --bad-env COMPARE_BAD

check-compare-bad:
	python3 scripts/compare_rtl.py $(compare_args) --build $(COMPARE_BUILD)/bad --runs $(COMPARE_BAD_RUNS) \
	  --bad-env COMPARE_BAD_EDIT --expect-fail
