FLOW_HOME ?= /opt/orfs/flow
FLOW_EXE ?= /usr/local/bin/laypnr
PICTURE_EXE ?= openroad
FLOW_THREADS ?= 8
FLOW_BUILD := $(CURDIR)/build/flow
SYNTH_BUILD ?= build/synth
FLOW_LEVELS := link_group lsync_top

include $(CURDIR)/flow/cells.mk

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
flow_logs = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base
flow_reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base
flow_stamps = $(FLOW_BUILD)/$(1)/stamps

# ORFS_ARGS may add settings for one run; FLOW_THREADS=4 for two runs side by side
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(FLOW_BUILD)/$(1) \
  OPENROAD_EXE=$(FLOW_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_BUILD)/$(1)/synth.v) \
  DONT_USE_CELLS='$(FLOW_DONT_USE_CELLS)' \
  PARTITION_VIEWS=$(FLOW_BUILD)/link_group/views \
  $(ORFS_ARGS)

flow_run = $(call flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(2) RUN_LOG_NAME_STEM=$(3)

# a stage runs again when the content of its inputs changes: its hash file
# is rewritten only when the hash differs, so make's dates follow content
define flow_hash
	@mkdir -p $(dir $@)
	@sha256sum $(sort $(1)) | sed 's| .*/| |' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

FLOW_COMMON := $(CURDIR)/flow/common.mk $(CURDIR)/flow/cells.mk $(CURDIR)/tools/flow.mk
FLOW_FLOORPLAN_SCRIPTS := util.tcl scan.tcl pins.tcl scan_swap.tcl tap.tcl report.tcl report_floorplan.tcl write_def.tcl
FLOW_PLACE_SCRIPTS := scan.tcl port_registers.tcl repair_place.tcl pins.tcl scan_enable_tree.tcl report.tcl report_place.tcl write_def.tcl
FLOW_FLOORPLAN_LEVEL := outline.tcl pins.tcl macros.tcl rows.tcl pdn.tcl layer_rc.tcl
FLOW_PLACE_LEVEL := scan_stitch.tcl regions.tcl

.PHONY: FORCE
FORCE:

define flow_level
$(call flow_stamps,$(1))/floorplan.hash: FORCE $(SYNTH_BUILD)/$(1)/synth.v $(2)
	$$(call flow_hash,$(SYNTH_BUILD)/$(1)/synth.v $(wildcard $(CURDIR)/constraints/*) \
	  $(FLOW_COMMON) $(CURDIR)/flow/$(1)/config.mk \
	  $(wildcard $(addprefix $(CURDIR)/flow/$(1)/,$(FLOW_FLOORPLAN_LEVEL))) \
	  $(addprefix $(CURDIR)/flow/,$(FLOW_FLOORPLAN_SCRIPTS)) $(2))

$(call flow_stamps,$(1))/floorplan.done: $(call flow_stamps,$(1))/floorplan.hash
	$(call flow_make,$(1)) do-yosys do-1_synth do-floorplan
	$(call flow_run,$(1),write_def.tcl,2_def) STAGE=2_floorplan
	$(call flow_run,$(1),report_floorplan.tcl,2_report) STAGE=2_floorplan
	@touch $$@

$(call flow_stamps,$(1))/place.hash: FORCE $(call flow_stamps,$(1))/floorplan.done
	$$(call flow_hash,$(call flow_stamps,$(1))/floorplan.hash \
	  $(addprefix $(CURDIR)/flow/,$(FLOW_PLACE_SCRIPTS)) \
	  $(wildcard $(addprefix $(CURDIR)/flow/$(1)/,$(FLOW_PLACE_LEVEL))))

$(call flow_stamps,$(1))/place.done: $(call flow_stamps,$(1))/place.hash
	$(call flow_make,$(1)) do-place
	$(call flow_run,$(1),write_def.tcl,3_def) STAGE=3_place
	$(call flow_run,$(1),report_place.tcl,3_report) STAGE=3_place
	@touch $$@

.PHONY: floorplan-$(1) place-$(1) congestion-$(1) clean-flow-$(1)
floorplan-$(1): $(call flow_stamps,$(1))/floorplan.done
place-$(1): $(call flow_stamps,$(1))/place.done

congestion-$(1): $(call flow_stamps,$(1))/place.done
	$(call flow_run,$(1),congestion.tcl,3_congestion) STAGE=3_place

clean-flow-$(1):
	rm -rf $(FLOW_BUILD)/$(1)
endef

# partition views for the top, one session a corner
FLOW_VIEWS := $(FLOW_BUILD)/link_group/views

$(call flow_stamps,link_group)/views.hash: FORCE $(call flow_stamps,link_group)/place.done
	$(call flow_hash,$(call flow_stamps,link_group)/place.hash $(CURDIR)/flow/write_views.tcl)

$(call flow_stamps,link_group)/views.done: $(call flow_stamps,link_group)/views.hash
	@mkdir -p $(FLOW_VIEWS)
	$(call flow_run,link_group,write_views.tcl,3_views_slow) STAGE=3_place VIEW_DIR=$(FLOW_VIEWS) CORNERS=slow
	$(call flow_run,link_group,write_views.tcl,3_views_typical) STAGE=3_place VIEW_DIR=$(FLOW_VIEWS) CORNERS=typical
	$(call flow_run,link_group,write_views.tcl,3_views_fast) STAGE=3_place VIEW_DIR=$(FLOW_VIEWS) CORNERS=fast
	@touch $@

.PHONY: views-link_group
views-link_group: $(call flow_stamps,link_group)/views.done

$(eval $(call flow_level,link_group,))
$(eval $(call flow_level,lsync_top,$(call flow_stamps,link_group)/views.hash))

$(call flow_stamps,lsync_top)/floorplan.hash: $(call flow_stamps,link_group)/views.done

# pictures from the placed DEF, drawn by OpenROAD's own GUI off screen
doc/images/%_placed.png: $(call flow_stamps,%)/place.done $(CURDIR)/flow/save_image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LEVEL=$* DEF_FILE=$(call flow_results,$*)/3_place.def \
	  IMAGE=$(CURDIR)/$@ VIEW_DIR=$(FLOW_VIEWS) \
	  $(PICTURE_EXE) -no_init -exit $(CURDIR)/flow/save_image.tcl

.PHONY: pictures ci-flow check-floorplan
pictures: $(foreach level,$(FLOW_LEVELS),doc/images/$(level)_placed.png)

FLOW_CELL_LEFS := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
FLOW_CHECK_LEFS_link_group := $(FLOW_CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
FLOW_CHECK_LEFS_lsync_top := $(FLOW_CELL_LEFS) $(FLOW_VIEWS)/link_group.lef

check-floorplan: $(foreach level,$(FLOW_LEVELS),$(call flow_stamps,$(level))/place.done)
	$(foreach level,$(FLOW_LEVELS),python3 scripts/check_floorplan.py --level $(level) \
	  --def $(call flow_results,$(level))/3_place.def \
	  --floorplan-def $(call flow_results,$(level))/2_floorplan.def \
	  --settings $(call flow_results,$(level))/settings.txt \
	  $(addprefix --lef ,$(FLOW_CHECK_LEFS_$(level))) &&) true

ci-flow: place-link_group place-lsync_top check-floorplan
