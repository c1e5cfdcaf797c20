EQUIV_LEVELS := link_group lsync_top
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 600
EQUIV_CLOCKS := core_clk ring_clk

# the final netlists of the layout flow, named as flow.mk names them; this
# file is read before flow.mk, so its helpers cannot be used here
equiv_netlist = $(CURDIR)/build/flow/$(1)/results/asap7/$(1)/base/6_final.v
equiv_stages = build/synth/$(1)/stages
equiv_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# libraries as synthesis reads them, the memory last
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(EQUIV_LIB_DIR)/fakeram_256x64.lib

# the top is compared with each partition as a black box of its ports, as
# synthesis builds it
EQUIV_BLACKBOXES_lsync_top := link_group

# scan_out carries the stitched chains, which the RTL ties to 0, so it is
# taken off both designs and scan_en is held low
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_CONSTANTS := scan_en=0

.PHONY: ci-equiv $(addprefix equiv-,$(EQUIV_LEVELS))

ci-equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

# runs on the netlist that the flow left, and never starts the flow: the
# final stage or make gds-<level> makes it
define equiv_level
equiv-$(1): $(call equiv_netlist,$(1)) $(call equiv_stages,$(1))/hints.lec tools/equiv.py designs/$(1).json
	python3 tools/equiv.py --top $(1) --netlist $(call equiv_netlist,$(1)) --stages $(call equiv_stages,$(1)) \
	  --work build/equiv/$(1) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) \
	  $$(addprefix --lib ,$$(EQUIV_LIBS)) $(addprefix --blackbox ,$(EQUIV_BLACKBOXES_$(1))) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	  $(addprefix --constant ,$(EQUIV_CONSTANTS)) $$(call equiv_files,$(1))
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_level,$(level))))
