# metal-only change of the routed partition, in a flow variant of its own.
# This file is read before flow.mk, so targets and prerequisites spell out
# the flow's paths instead of using its helpers.
ECO_FLOW_WORK := $(CURDIR)/build/flow/link_group
ECO_WORK ?= $(ECO_FLOW_WORK)
ECO_BASE ?= $(ECO_WORK)/results/asap7/link_group/base
ECO_RESULTS := $(ECO_WORK)/results/asap7/link_group/eco
ECO_REPORTS := $(ECO_WORK)/reports/asap7/link_group/eco
ECO_VIEWS := $(ECO_WORK)/views_eco
ECO_SCRIPT ?=
ECO_REPORT_SCRIPTS = eco_spares.tcl eco_report.tcl $(FLOW_REPORT_SCRIPTS)
ECO_REGISTERS ?= $(ECO_WORK)/register_changes.txt

# the flow's own base is built first; a base from elsewhere, such as a
# release's database, is taken as it stands
ECO_BASE_DONE := $(if $(filter $(ECO_FLOW_WORK)/results/asap7/link_group/base,$(ECO_BASE)),$(ECO_FLOW_WORK)/stamps/gds.done)

# a change target named without its script stops before anything is
# built, since the base's own targets would otherwise run first
ECO_GOALS := eco-link_group views-link_group_eco eco-lsync_top
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
ifeq ($(wildcard $(ECO_SCRIPT)),)
$(error eco: change script "$(ECO_SCRIPT)" not found; give ECO_SCRIPT=path to a script that sources flow/eco_spares.tcl)
endif
endif

eco_make = $(call flow_make,link_group) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco
eco_run = $(eco_make) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) ECO_REGISTERS=$(ECO_REGISTERS)

.PHONY: eco-link_group eco-registers eco-script views-link_group_eco eco-lsync_top

eco-script:
	@test -n "$(ECO_SCRIPT)" || { echo "eco: no change script; give ECO_SCRIPT=path to a script that sources flow/eco_spares.tcl"; exit 1; }
	@test -f "$(ECO_SCRIPT)" || { echo "eco: change script $(ECO_SCRIPT) not found"; exit 1; }

# the registers whose next state a change of the RTL changes, from the
# synthesized netlists of the base's RTL and of the changed RTL
ECO_SYNTH_BASE ?=
ECO_SYNTH_CHANGED ?= build/synth/link_group/synth.v

eco-registers:
	@test -n "$(ECO_SYNTH_BASE)" || { echo "eco: give ECO_SYNTH_BASE=path, the synthesized netlist of the base's RTL"; exit 1; }
	@mkdir -p $(dir $(ECO_REGISTERS))
	python3 scripts/register_changes.py --base $(ECO_SYNTH_BASE) --changed $(ECO_SYNTH_CHANGED) --top link_group \
	  $(addprefix --lib ,$(filter-out %fakeram_256x64.lib,$(EQUIV_LIBS))) \
	  --macro-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	  --work $(ECO_WORK)/register_changes --out $(ECO_REGISTERS).new > $(ECO_REGISTERS).log 2>&1 \
	  || { tail -5 $(ECO_REGISTERS).log; exit 1; }
	tail -1 $(ECO_REGISTERS).log
	mv $(ECO_REGISTERS).new $(ECO_REGISTERS)

eco-link_group: $(ECO_RESULTS)/gds.done

# the change follows the content of the base's database itself, so that it
# is made again whenever the base is written anew
$(ECO_RESULTS)/eco.hash: FORCE eco-script $(ECO_BASE_DONE)
	$(call flow_hash,$(addprefix $(ECO_BASE)/6_final.,odb def sdc spef) $(wildcard $(ECO_REGISTERS)) \
	  $(CURDIR)/tools/eco.mk $(abspath $(ECO_SCRIPT)) $(addprefix $(CURDIR)/flow/,$(ECO_REPORT_SCRIPTS)) \
	  $(CURDIR)/scripts/def_changes.py)

# the change on a copy of the base's final database, then the flow's own
# final report (database, DEF, netlist, parasitics), the stage report, the
# timing after the touched nets before and after, the layers that differ
# from the base, and the GDS
$(ECO_RESULTS)/gds.done: $(ECO_RESULTS)/eco.hash
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/gds.done $(ECO_REPORTS)/6_*
	$(foreach kind,odb def sdc spef,cp $(ECO_BASE)/6_final.$(kind) $(ECO_RESULTS)/6_0_base.$(kind) &&) true
	$(call eco_run,$(abspath $(ECO_SCRIPT)),6_0_eco)
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_final.sdc
	$(eco_make) do-6_report
	$(call eco_run,$(CURDIR)/flow/report_stage.tcl,6_final_report) STAGE=6_final PARASITICS=extracted \
	  DRC_REPORT=$(ECO_REPORTS)/6_eco_drc.rpt
	$(call eco_run,$(CURDIR)/flow/eco_report.tcl,6_eco_report_base) STAGE=6_0_base
	$(call eco_run,$(CURDIR)/flow/eco_report.tcl,6_eco_report) STAGE=6_final
	python3 scripts/def_changes.py --base $(ECO_RESULTS)/6_0_base.def --changed $(ECO_RESULTS)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --nets $(ECO_REPORTS)/6_eco_rerouted.tsv \
	  > $(ECO_REPORTS)/6_eco_layers.txt
	$(eco_make) do-gds
	@touch $@

# views of the changed partition for the top, made as views-link_group
# makes the base's
$(ECO_RESULTS)/views.hash: FORCE $(ECO_RESULTS)/gds.done
	$(call flow_hash,$(ECO_RESULTS)/eco.hash $(CURDIR)/flow/write_views.tcl)

$(ECO_RESULTS)/views.done: $(ECO_RESULTS)/views.hash
	rm -rf $(ECO_VIEWS)
	@mkdir -p $(ECO_VIEWS)
	$(call eco_run,$(CURDIR)/flow/write_views.tcl,6_views_slow) STAGE=6_final VIEW_DIR=$(ECO_VIEWS) CORNERS=slow
	$(call eco_run,$(CURDIR)/flow/write_views.tcl,6_views_typical) STAGE=6_final VIEW_DIR=$(ECO_VIEWS) CORNERS=typical
	$(call eco_run,$(CURDIR)/flow/write_views.tcl,6_views_fast) STAGE=6_final VIEW_DIR=$(ECO_VIEWS) CORNERS=fast
	$(foreach kind,v spef sdc gds,cp $(ECO_RESULTS)/6_final.$(kind) $(ECO_VIEWS)/link_group.$(kind) &&) true
	@touch $@

views-link_group_eco: $(ECO_RESULTS)/views.done

# the top keeps its base layout and takes the changed partition's views:
# its GDS is merged again with the partition's new GDS, and its final
# report is rerun on the partition's new timing views
ECO_TOP_FLOW_WORK := $(CURDIR)/build/flow/lsync_top
ECO_TOP_WORK ?= $(ECO_TOP_FLOW_WORK)
ECO_TOP_BASE ?= $(ECO_TOP_WORK)/results/asap7/lsync_top/base
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/lsync_top/eco
ECO_TOP_BASE_DONE := $(if $(filter $(ECO_TOP_FLOW_WORK)/results/asap7/lsync_top/base,$(ECO_TOP_BASE)),$(ECO_TOP_FLOW_WORK)/stamps/gds.done)

eco_top_make = $(call flow_make,lsync_top) WORK_HOME=$(ECO_TOP_WORK) FLOW_VARIANT=eco PARTITION_VIEWS=$(ECO_VIEWS)

$(ECO_TOP_WORK)/stamps/eco.hash: FORCE eco-script $(ECO_RESULTS)/views.done $(ECO_TOP_BASE_DONE)
	$(call flow_hash,$(addprefix $(ECO_TOP_BASE)/6_final.,odb def v sdc spef) $(ECO_RESULTS)/views.hash \
	  $(CURDIR)/tools/eco.mk $(addprefix $(CURDIR)/flow/,$(FLOW_FINAL_SCRIPTS)))

$(ECO_TOP_WORK)/stamps/eco.done: $(ECO_TOP_WORK)/stamps/eco.hash
	rm -rf $(ECO_TOP_RESULTS) $(ECO_TOP_WORK)/logs/asap7/lsync_top/eco \
	  $(ECO_TOP_WORK)/reports/asap7/lsync_top/eco $(ECO_TOP_WORK)/objects/asap7/lsync_top/eco
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_WORK)/logs/asap7/lsync_top/eco $(ECO_TOP_WORK)/reports/asap7/lsync_top/eco
	$(foreach kind,odb def v sdc spef,cp $(ECO_TOP_BASE)/6_final.$(kind) $(ECO_TOP_RESULTS)/ &&) true
	$(eco_top_make) do-gds
	$(eco_top_make) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=6_final_report \
	  STAGE=6_final PARASITICS=extracted
	@touch $@

eco-lsync_top: $(ECO_TOP_WORK)/stamps/eco.done
