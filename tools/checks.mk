# the project's own checks of what sign-off does not measure: scan shift,
# reset, threshold mix, utilization, flat timing and the drop shares;
# include from the project's Makefile

CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_TIMER_THREADS ?= 2
CHECKS_TIMER_JOBS ?= 2
CHECKS_LEVELS := link_group lsync_top
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7

# the layout flow's results; this file is read before the flow's own include
checks_results = build/flow/$(1)/results/asap7/$(1)/base

# final: routed netlists, extracted parasitics and final DEFs; place: the
# placed levels, with parasitics estimated and flat timing a qualified pass at best
CHECKS_STAGE ?= final
checks_stem = $(if $(filter final,$(CHECKS_STAGE)),6_final,3_place)

# the simulator and timer, in the form the scripts take; exported for the tests
export CHECKS_SIMULATOR ?= poppy sim -nospecify --threads $(CHECKS_THREADS) --top {top} {files}
export CHECKS_TIMER ?= laypnr -exit -no_init -threads $(CHECKS_TIMER_THREADS)
export CHECKS_RTL_SIMULATOR ?= poppy sim --threads $(CHECKS_THREADS) --seed 1 --top {top} {files}

.PHONY: own-checks check-spare-reach check-dont-use check-scan-shift check-reset-sim check-reset-sim-rtl check-reset-sim-synth check-vt-mix \
  check-utilization check-flat-timing check-model-timing check-ir-share checks-netlists print-CHECKS_SIMULATOR print-CHECKS_TIMER \
  print-CHECKS_RTL_SIMULATOR

print-CHECKS_SIMULATOR:
	@echo '$(CHECKS_SIMULATOR)'

print-CHECKS_TIMER:
	@echo '$(CHECKS_TIMER)'

print-CHECKS_RTL_SIMULATOR:
	@echo '$(CHECKS_RTL_SIMULATOR)'

# netlists written from each level's database
checks_netlist = $(CHECKS_BUILD)/netlists/$(1)_$(checks_stem).v

define checks_netlist_rule
$(call checks_netlist,$(1)): $(call checks_results,$(1))/$(checks_stem).odb scripts/flat_timing_export.tcl
	@mkdir -p $$(dir $$@)
	ODB=$$< NETLIST=$$@ $(CHECKS_TIMER) scripts/flat_timing_export.tcl > $$@.log 2>&1 \
	  || (tail -5 $$@.log; exit 1)
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_netlist_rule,$(level))))

checks-netlists: $(foreach level,$(CHECKS_LEVELS),$(call checks_netlist,$(level)))

# scan shift: each level alone, the top with the partition's netlist
CHECKS_SCAN_ARGS = --kit-models $(CHECKS_PLATFORM)/verilog/stdcell --model tb/models/fakeram_256x64.sv \
  --clock core_clk --clock ring_clk --enable scan_en

check-scan-shift: checks-netlists
	python3 scripts/scan_shift.py --top link_group --netlist $(call checks_netlist,link_group) \
	  $(CHECKS_SCAN_ARGS) --build $(CHECKS_BUILD)/scan_shift/link_group
	python3 scripts/scan_shift.py --top lsync_top --netlist $(call checks_netlist,lsync_top) \
	  --block $(call checks_netlist,link_group) $(CHECKS_SCAN_ARGS) --build $(CHECKS_BUILD)/scan_shift/lsync_top

# reset in four states, of the RTL and of the synthesized levels
CHECKS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lsync_top.json"))["files"]))')

check-reset-sim: check-reset-sim-rtl check-reset-sim-synth

check-reset-sim-rtl:
	python3 scripts/reset_sim.py --simulator '$(CHECKS_RTL_SIMULATOR)' --build $(CHECKS_BUILD)/reset_sim/rtl \
	  $(addprefix --source ,$(CHECKS_RTL) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv)

check-reset-sim-synth:
	python3 scripts/reset_sim.py --simulator '$(CHECKS_RTL_SIMULATOR)' --build $(CHECKS_BUILD)/reset_sim/synth \
	  --source rtl/lsync_pkg.sv --netlist build/synth/lsync_top/synth.v \
	  --netlist build/synth/link_group/synth.v \
	  --kit-models $(CHECKS_PLATFORM)/verilog/stdcell --model tb/models/fakeram_256x64.sv

# threshold flavours of each level, and of the top with its six partitions
checks_def = $(call checks_results,$(1))/$(checks_stem).def

check-vt-mix:
	python3 scripts/vt_mix.py --level link_group --def $(call checks_def,link_group)
	python3 scripts/vt_mix.py --level lsync_top --def $(call checks_def,lsync_top) \
	  --block link_group=$(call checks_def,link_group)

# the partition's utilization against the floorplan's 62%
CHECKS_ROUTED_DEF = $(wildcard $(call checks_results,link_group)/6_final.def)

check-utilization:
	python3 scripts/utilization.py --level link_group --target 62 --tolerance 1 \
	  $(addprefix --lef ,$(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(FLOW_CHECK_LEFS_link_group)) \
	  --settings $(call checks_results,link_group)/settings.txt \
	  --floorplan $(call checks_results,link_group)/2_floorplan.def \
	  --placed $(call checks_results,link_group)/3_place.def \
	  $(addprefix --routed ,$(CHECKS_ROUTED_DEF))

# flat timing at SS and FF in both modes; at the placement it needs
# CHECKS_ESTIMATED=--estimated to pass, and then passes only as an estimate
CHECKS_LIB_DIR = $(CHECKS_PLATFORM)/lib/NLDM
checks_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECKS_LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(CHECKS_LIB_DIR)/fakeram_256x64.lib
CHECKS_ESTIMATED ?=

ifeq ($(CHECKS_STAGE),final)
CHECKS_FLAT_INPUTS = $(foreach level,$(CHECKS_LEVELS),--netlist $(level)=$(call checks_netlist,$(level)) \
  --spef $(level)=$(call checks_results,$(level))/6_final.spef) --clocks propagated
CHECKS_FLAT_DEPENDS = checks-netlists
else
CHECKS_FLAT_INPUTS = $(foreach level,$(CHECKS_LEVELS),--placement $(level)=$(call checks_results,$(level))/3_place.odb) \
  --rc-script $(CHECKS_PLATFORM)/setRC.tcl --clocks ideal
CHECKS_FLAT_DEPENDS =
endif

check-flat-timing: $(CHECKS_FLAT_DEPENDS)
	python3 scripts/flat_timing.py --top lsync_top --block link_group $(CHECKS_FLAT_INPUTS) \
	  $(foreach level,$(CHECKS_LEVELS),--def $(level)=$(call checks_def,$(level))) \
	  $(foreach lib,$(call checks_libs,SS),--liberty ss $(lib)) $(foreach lib,$(call checks_libs,FF),--liberty ff $(lib)) \
	  --mode func=constraints/lsync_top_func.sdc --mode shift=constraints/lsync_top_shift.sdc \
	  --skew-clock core_clk --skew-limit 120 --macro-sinks 48 --jobs $(CHECKS_TIMER_JOBS) $(CHECKS_ESTIMATED) \
	  --build $(CHECKS_BUILD)/flat_timing/$(CHECKS_STAGE)

# the partition's models in the top against flat timing, and the top's
# hand-off model against the top's own timing, on the final layouts only.
# the resets enter the top's synchronizers under set_max_delay
# -ignore_clock_latency, which a model cannot carry, so they are listed
# and not judged
CHECKS_PARTITION_VIEWS ?= build/flow/link_group/views
CHECKS_HANDOFF ?= build/handoff/lsync_top

check-model-timing: checks-netlists
	@test "$(CHECKS_STAGE)" = final || (echo "check-model-timing: the final stage only"; exit 1)
	python3 scripts/model_timing.py --top lsync_top --block link_group \
	  $(foreach level,$(CHECKS_LEVELS),--netlist $(level)=$(call checks_netlist,$(level)) \
	    --spef $(level)=$(call checks_results,$(level))/6_final.spef --def $(level)=$(call checks_def,$(level))) \
	  $(foreach lib,$(call checks_libs,SS),--liberty ss $(lib)) $(foreach lib,$(call checks_libs,FF),--liberty ff $(lib)) \
	  $(foreach corner,ss ff,--block-model $(corner)=$(CHECKS_PARTITION_VIEWS)/link_group_$(corner).lib \
	    --top-model $(corner)=$(CHECKS_HANDOFF)/lsync_top_$(corner).lib) \
	  $(foreach mode,func shift,--mode $(mode)=constraints/lsync_top_$(mode).sdc \
	    --handoff-sdc $(mode)=$(CHECKS_HANDOFF)/lsync_top_$(mode).sdc) \
	  --asynchronous core_rst_n --asynchronous ring_rst_n \
	  --margin 3 --jobs $(CHECKS_TIMER_JOBS) --build $(CHECKS_BUILD)/model_timing

# each level's drop from its own sign-off report, against its share of 3%
check-ir-share:
	python3 scripts/ir_share.py --total 3 \
	  --level link_group build/signoff/link_group/report.json 1 \
	  --level lsync_top build/signoff/lsync_top/report.json 2

# reach of the spare groups by the metal-only change's slew model, on the
# final layouts; and no cell of the flow's dont-use list in the final DEFs
# but the clock gates that the RTL names behind its wrapper and the
# platform's filler
# the trial change of release 1.4 routed 1.9 ps over the reach model, so
# every register keeps 2 ps in hand
check-spare-reach:
	python3 scripts/spare_reach.py --limit 60 --margin 2 $(foreach level,$(CHECKS_LEVELS),\
	  --level $(level) build/flow/$(level)/reports/asap7/$(level)/base/6_final_spare_reach.tsv)

check-dont-use:
	$(foreach level,$(CHECKS_LEVELS),python3 scripts/check_dont_use.py --def $(call checks_results,$(level))/6_final.def \
	  --cells-mk flow/cells.mk --allow 'ICGx1_ASAP7_75t_L=*.u_icg' --allow 'FILLERxp5_ASAP7_75t_*=FILLER_*' &&) true

# every check runs, and the target fails if any failed
own-checks:
	@failed=""; \
	for check in scan-shift reset-sim-rtl reset-sim-synth vt-mix utilization flat-timing model-timing ir-share spare-reach dont-use \
	  compare gate-windows; do \
	  $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"
