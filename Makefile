.DEFAULT_GOAL := all

include tools/*.mk
include tb/formal/formal.mk

.PHONY: all
all: ci-flow

# continuous integration: the README's test command
CI_LEVELS := link_group lsync_top
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
ci_base = build/flow/$(1)/$(2)/asap7/$(1)/base

.PHONY: ci ci-tests ci-function ci-equiv ci-early ci-slack
ci: ci-tests check-formal ci-function ci-flow ci-equiv ci-early ci-slack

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
# changed and their hand-off views built, each level's sign-off in turn (the
# partition first, since the top reads its result), then the project's own
# checks and the formal proofs; every step runs, and the target fails if
# any failed
SIGNOFF_ARGS ?= --record
.PHONY: signoff signoff-layout
signoff: signoff-layout
signoff-layout: gds-link_group gds-lsync_top handoff-link_group handoff-lsync_top
	@status=0; \
	signoff run signoff/link_group.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/lsync_top.toml $(SIGNOFF_ARGS) || status=1; \
	for check in check-floorplan check-clocks own-checks check-formal; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: not signed off"; fi; \
	exit $$status

# release 1.2: the changed RTL and bench, as patches in eco/ applied to a
# copy, so that rtl/ and tb/ still build the base
ECO_SOURCE := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(patch) &&) true
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied
