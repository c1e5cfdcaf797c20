.DEFAULT_GOAL := all

include tools/*.mk
include tb/formal/formal.mk

.PHONY: all
all: ci-flow

# continuous integration: the README's test command
CI_LEVELS := link_group lsync_top
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
ci_base = build/flow/$(1)/$(2)/asap7/$(1)/base

.PHONY: ci ci-tests ci-function ci-rtl ci-equiv ci-early ci-slack
ci: ci-tests check-formal ci-function ci-rtl ci-flow ci-equiv ci-early ci-slack

# release 1.5's RTL against release 1.4's, and the bench against gates tied open
ci-rtl: check-compare check-gate-windows

# the final netlists come from the flow
ci-equiv: ci-flow

ci-tests:
	python3 -m pytest -q tests tools/tests

ci-function:
	$(foreach level,$(CI_LEVELS),signoff run signoff/$(level).toml --only $(CI_FUNCTION_CHECKS) -j 8 \
	  --out build/signoff/ci-$(level)-function &&) true

ci-early: ci-flow
	$(foreach level,$(CI_LEVELS),signoff run signoff/$(level).toml --early $(call ci_base,$(level),results)/3_place.def \
	  -j 8 --out build/signoff/ci-$(level)-early &&) true

ci-slack: ci-flow
	$(foreach level,$(CI_LEVELS),python3 scripts/check_slack.py $(level) final $(call ci_base,$(level),logs)/6_final_report.log &&) true

# sign-off of the layout: both levels rebuilt to GDS as far as their inputs
# changed and the hand-off views built, each level's sign-off in turn, then
# the project's own checks and the formal proofs; every step runs, and the
# target fails if any failed
SIGNOFF_ARGS ?= --record
SIGNOFF_STEPS := link_group lsync_top
.PHONY: signoff signoff-layout
signoff: signoff-layout
signoff-layout: gds-link_group gds-lsync_top handoff-link_group handoff-lsync_top
	@status=0; \
	for config in $(SIGNOFF_STEPS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-clocks || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-formal || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: not signed off"; fi; \
	exit $$status
