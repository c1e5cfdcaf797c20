# release 1.2 of the partition, a metal-only change of its routed base in
# a flow variant of its own. This file is read before flow.mk, so the
# prerequisites spell out the base's paths instead of using its helpers.
ECO_WORK := $(CURDIR)/build/flow/link_group
ECO_BASE := $(ECO_WORK)/results/asap7/link_group/base
ECO_BASE_STAMPS := $(ECO_WORK)/stamps
ECO_RESULTS := $(ECO_WORK)/results/asap7/link_group/eco
ECO_REPORTS := $(ECO_WORK)/reports/asap7/link_group/eco
ECO_VIEWS := $(ECO_WORK)/views_eco
ECO_SCRIPT := eco_failing_frames.tcl
ECO_REPORT_SCRIPTS := util.tcl report.tcl report_timing.tcl report_clock.tcl report_stage.tcl eco_report.tcl

ECO_REGISTERS := $(CURDIR)/build/synth/link_group_eco/register_changes.txt

eco_make = $(call flow_make,link_group) FLOW_VARIANT=eco
eco_run = $(call flow_run,link_group,$(1),$(2)) FLOW_VARIANT=eco ECO_REGISTERS=$(ECO_REGISTERS)

.PHONY: eco-link_group eco-registers views-link_group_eco

# the registers whose next state the changed RTL changes, from the two
# synthesized netlists
eco-registers: $(ECO_REGISTERS)

$(ECO_REGISTERS): build/synth/link_group/synth.v build/synth/link_group_eco/synth.v scripts/register_changes.py
	python3 scripts/register_changes.py --base build/synth/link_group/synth.v \
	  --changed build/synth/link_group_eco/synth.v --top link_group \
	  $(addprefix --lib ,$(filter-out %fakeram_256x64.lib,$(EQUIV_LIBS))) \
	  --macro-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	  --work build/synth/link_group_eco/register_changes --out $@.new | tail -1
	mv $@.new $@

eco-link_group: $(ECO_RESULTS)/gds.done

# the change follows the content of the base's database itself, so that it
# is made again whenever the base is written anew
$(ECO_RESULTS)/eco.hash: FORCE $(ECO_BASE_STAMPS)/gds.done $(ECO_REGISTERS)
	$(call flow_hash,$(addprefix $(ECO_BASE)/6_final.,odb def sdc spef) $(ECO_REGISTERS) $(CURDIR)/tools/eco.mk \
	  $(CURDIR)/flow/$(ECO_SCRIPT) $(addprefix $(CURDIR)/flow/,$(ECO_REPORT_SCRIPTS)) \
	  $(CURDIR)/scripts/def_changes.py)

# the change on a copy of the base's final database, then the flow's own
# final report (database, DEF, netlist, parasitics), the stage report, the
# timing of the changed registers before and after, the layers that differ
# from the base, and the GDS
$(ECO_RESULTS)/gds.done: $(ECO_RESULTS)/eco.hash
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/gds.done
	$(foreach kind,odb def sdc spef,cp $(ECO_BASE)/6_final.$(kind) $(ECO_RESULTS)/6_0_base.$(kind) &&) true
	$(call eco_run,$(ECO_SCRIPT),6_0_eco)
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_base.sdc $(ECO_RESULTS)/6_final.sdc
	$(call eco_make) do-6_report
	$(call eco_run,report_stage.tcl,6_final_report) STAGE=6_final PARASITICS=extracted \
	  DRC_REPORT=$(ECO_REPORTS)/6_eco_drc.rpt
	$(call eco_run,eco_report.tcl,6_eco_report_base) STAGE=6_0_base
	$(call eco_run,eco_report.tcl,6_eco_report) STAGE=6_final
	python3 scripts/def_changes.py --base $(ECO_RESULTS)/6_0_base.def --changed $(ECO_RESULTS)/6_final.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --nets $(ECO_REPORTS)/6_eco_rerouted.tsv \
	  > $(ECO_REPORTS)/6_eco_layers.txt
	$(call eco_make) do-gds
	@touch $@

# views of the changed partition for the top, made as views-link_group
# makes the base's
$(ECO_RESULTS)/views.hash: FORCE $(ECO_RESULTS)/gds.done
	$(call flow_hash,$(ECO_RESULTS)/eco.hash $(CURDIR)/flow/write_views.tcl)

$(ECO_RESULTS)/views.done: $(ECO_RESULTS)/views.hash
	rm -rf $(ECO_VIEWS)
	@mkdir -p $(ECO_VIEWS)
	$(call eco_run,write_views.tcl,6_views_slow) STAGE=6_final VIEW_DIR=$(ECO_VIEWS) CORNERS=slow
	$(call eco_run,write_views.tcl,6_views_typical) STAGE=6_final VIEW_DIR=$(ECO_VIEWS) CORNERS=typical
	$(call eco_run,write_views.tcl,6_views_fast) STAGE=6_final VIEW_DIR=$(ECO_VIEWS) CORNERS=fast
	$(foreach kind,v spef sdc gds,cp $(ECO_RESULTS)/6_final.$(kind) $(ECO_VIEWS)/link_group.$(kind) &&) true
	@touch $@

views-link_group_eco: $(ECO_RESULTS)/views.done
