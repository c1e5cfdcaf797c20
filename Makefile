.DEFAULT_GOAL := all

include tools/*.mk

.PHONY: all
all: ci-flow

# continuous integration: the README's test command
CI_LEVELS := link_group lsync_top
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants
ci_base = build/flow/$(1)/$(2)/asap7/$(1)/base

.PHONY: ci ci-tests ci-function ci-early ci-slack
ci: ci-tests ci-function ci-flow ci-early ci-slack

ci-tests:
	python3 -m pytest -q tests

ci-function:
	$(foreach level,$(CI_LEVELS),signoff run signoff/$(level).toml --only $(CI_FUNCTION_CHECKS) -j 8 \
	  --out build/signoff/ci-$(level)-function &&) true

ci-early: ci-flow
	$(foreach level,$(CI_LEVELS),signoff run signoff/$(level).toml --early $(call ci_base,$(level),results)/3_place.def \
	  -j 8 --out build/signoff/ci-$(level)-early &&) true

ci-slack: ci-flow
	$(foreach level,$(CI_LEVELS),python3 scripts/check_slack.py $(level) place $(call ci_base,$(level),logs)/3_report.log &&) true
