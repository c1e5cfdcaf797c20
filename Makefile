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
# changed, the release 1.2 change made on the partition's routed base and
# the top merged with it, the hand-off views built from the change, each
# configuration's sign-off in turn (the base of both levels, then the
# change), then the project's own checks on the base and on the change and
# the formal proofs; every step runs, and the target fails if any failed
SIGNOFF_ARGS ?= --record
SIGNOFF_STEPS := link_group lsync_top link_group_eco lsync_top_eco
.PHONY: signoff signoff-layout
signoff: signoff-layout
signoff-layout: gds-link_group gds-lsync_top eco-link_group views-link_group_eco eco-lsync_top \
  handoff-link_group handoff-lsync_top
	@status=0; \
	for config in $(SIGNOFF_STEPS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	for variant in base eco; do \
	  $(MAKE) --no-print-directory check-clocks FLOW_CHECK_VARIANT=$$variant || status=1; \
	  $(MAKE) --no-print-directory own-checks CHECKS_VARIANT=$$variant CHECKS_BUILD=build/checks/$$variant \
	    || status=1; \
	done; \
	$(MAKE) --no-print-directory check-formal || status=1; \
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
