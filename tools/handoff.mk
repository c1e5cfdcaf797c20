HANDOFF_DIR ?= build/handoff
HANDOFF_COMMITTED ?= views
HANDOFF_THREADS ?= 4
ifndef HANDOFF_RUN
HANDOFF_RUN := $(shell date -u +%Y-%m-%dT%H:%MZ)
endif

HANDOFF_ROOT := $(abspath $(HANDOFF_DIR))
HANDOFF_LEVELS := link_group lsync_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SMALL_VIEWS := .lef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc

# the top is timed with the partition's views of this hand-off, and its
# configuration names no typical libraries
HANDOFF_ARGS_lsync_top = TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $(HANDOFF_ROOT)/link_group/link_group_tt.lib'

# one session of the stock flow's run target, with the level's settings
handoff_run = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(HANDOFF_ROOT)/work/$(1) \
  OPENROAD_EXE=$(FLOW_EXE) \
  NUM_CORES=$(HANDOFF_THREADS) \
  PARTITION_VIEWS=$(HANDOFF_ROOT)/link_group \
  $(HANDOFF_ARGS_$(1)) \
  run RUN_SCRIPT=$(CURDIR)/flow/write_handoff.tcl RUN_LOG_NAME_STEM=$(2) \
  VIEW_DIR=$(HANDOFF_ROOT)/$(1) $(3)

# the flow's results are copied first and the views built from the copies.
# the flow may be rerun meanwhile, so the copies are compared again at the
# end, and the hand-off fails if they no longer match.
handoff_results = $(call flow_results,$(1))
HANDOFF_DONE_link_group = $(call flow_stamps,link_group)/gds.done
HANDOFF_DONE_lsync_top = $(call flow_stamps,lsync_top)/gds.done

define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DONE_$(1)) $(2)
	rm -rf $(HANDOFF_ROOT)/$(1) $(HANDOFF_ROOT)/work/$(1)
	mkdir -p $(HANDOFF_ROOT)/$(1)
	$(foreach kind,odb def gds,cp $(call handoff_results,$(1))/6_final.$(kind) $(HANDOFF_ROOT)/$(1)/$(1).$(kind) &&) true
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,$(1),handoff_$(corner),CORNERS=$(corner)) &&) true
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_run,$(1),handoff_$(mode),CORNERS=slow HANDOFF_MODE=$(mode)) &&) true
	@$(foreach kind,odb def gds,cmp -s $(call handoff_results,$(1))/6_final.$(kind) $(HANDOFF_ROOT)/$(1)/$(1).$(kind) || \
	  { echo "handoff: 6_final.$(kind) of $(1) changed during the hand-off"; exit 1; } &&) true
endef

$(eval $(call handoff_level,link_group,))
$(eval $(call handoff_level,lsync_top,handoff-link_group))

# the manifest of every view, then the small views and the manifest into
# the committed folder
.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_ROOT) --run '$(HANDOFF_RUN)' \
	  --out $(HANDOFF_ROOT)/manifest.csv $(HANDOFF_LEVELS)
	$(foreach level,$(HANDOFF_LEVELS),mkdir -p $(HANDOFF_COMMITTED)/$(level) && \
	  cp $(addprefix $(HANDOFF_ROOT)/$(level)/$(level),$(HANDOFF_SMALL_VIEWS)) $(HANDOFF_COMMITTED)/$(level)/ &&) true
	cp $(HANDOFF_ROOT)/manifest.csv $(HANDOFF_COMMITTED)/manifest.csv
