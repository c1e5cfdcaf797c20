# release 1.2 at the top: the base layout, unchanged, with the changed
# partition's views. The GDS is merged again with the partition's new GDS,
# and the final report is rerun on the partition's new timing views.
flow_results_eco = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/eco

$(call flow_stamps,lsync_top)/eco.hash: FORCE $(call flow_stamps,lsync_top)/gds.done $(ECO_RESULTS)/views.done
	$(call flow_hash,$(call flow_stamps,lsync_top)/final.hash $(ECO_RESULTS)/views.hash \
	  $(addprefix $(CURDIR)/flow/,$(FLOW_FINAL_SCRIPTS)))

$(call flow_stamps,lsync_top)/eco.done: $(call flow_stamps,lsync_top)/eco.hash
	rm -rf $(call flow_results_eco,lsync_top) $(FLOW_BUILD)/lsync_top/logs/asap7/lsync_top/eco \
	  $(FLOW_BUILD)/lsync_top/reports/asap7/lsync_top/eco $(FLOW_BUILD)/lsync_top/objects/asap7/lsync_top/eco
	mkdir -p $(call flow_results_eco,lsync_top) $(FLOW_BUILD)/lsync_top/logs/asap7/lsync_top/eco \
	  $(FLOW_BUILD)/lsync_top/reports/asap7/lsync_top/eco
	$(foreach kind,odb def v sdc spef,cp $(call flow_results,lsync_top)/6_final.$(kind) $(call flow_results_eco,lsync_top)/ &&) true
	$(call flow_make,lsync_top) FLOW_VARIANT=eco PARTITION_VIEWS=$(ECO_VIEWS) do-gds
	$(call flow_run,lsync_top,report_stage.tcl,6_final_report) STAGE=6_final PARASITICS=extracted \
	  FLOW_VARIANT=eco PARTITION_VIEWS=$(ECO_VIEWS)
	@touch $@

.PHONY: eco-lsync_top
eco-lsync_top: $(call flow_stamps,lsync_top)/eco.done
