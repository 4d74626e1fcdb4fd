TOP_CONFIG := $(CURDIR)/flow/ohp_top/config.mk
TOP_WORK := $(CURDIR)/build/ohp_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/ohp_top/base
TOP_NETLIST ?= build/synth/ohp_top/ohp_top.v
TOP_FLOW_SDC ?= flow/ohp_top/flow.sdc
TOP_MODES ?= func_400g func_4x100g
TOP_FLOW = $(call layout_flow,$(TOP_WORK),$(TOP_RESULTS),$(TOP_CONFIG),$(TOP_NETLIST),$(TOP_FLOW_SDC),\
  PORT_VIEWS=$(PORT_VIEWS) PORT_GDS=$(PORT_RESULTS)/6_final.gds $(TOP_TOOL_SETTINGS))

# the synthesized netlist, the partition's views and the outline arithmetic of both levels
TOP_INPUTS := $(TOP_NETLIST) $(TOP_FLOW_SDC) $(foreach mode,func_400g func_4x100g scan_shift,constraints/ohp_top_$(mode).sdc) \
  $(filter-out %/image.tcl %/report_modes.tcl,$(sort $(wildcard flow/ohp_top/*.tcl))) flow/ohp_top/config.mk \
  $(filter-out %.py %/image.tcl %/abstract.tcl,$(sort $(wildcard flow/common/*))) build/ohp_port/cell_area.mk build/ohp_top/cell_area.mk tools/eco_modes.tcl \
  tools/layout_settings.mk $(TOP_TOOL_INPUTS) scripts/gds_fixed_dates.py $(filter-out %_typical.lib,$(PORT_VIEW_FILES))
$(eval $(call content_stamp,$(TOP_WORK)/inputs.sha256,$(TOP_INPUTS)))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_WORK)/inputs.sha256
	$(call start_flow,$(TOP_WORK),$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_FLOW_SDC))

.PHONY: top-floorplan top-place top-cts top-grt top-route top-final
top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-cts: top-place
	$(TOP_FLOW) cts

top-grt: top-cts
	$(TOP_FLOW) grt

top-route: top-grt
	$(TOP_FLOW) route

top-final: top-route
	$(call finish_once,$(TOP_RESULTS),$(TOP_FLOW))

# the top that the views, the checks and the hand-off read
TOP_OUT := $(TOP_RESULTS)
TOP_OUT_FLOW = $(TOP_FLOW)
TOP_OUT_TARGET := top-final
TOP_OUT_STAMP := $(TOP_WORK)/inputs.sha256
TOP_SIGNOFF_NAME := ohp_top
TOP_VIEWS := $(TOP_WORK)/abstract

.PHONY: top-out
top-out: $(TOP_OUT_TARGET)

# stage timing at one corner, one session for each functional mode
TOP_PLACED ?= 3_place
TOP_TIMED ?= $(TOP_PLACED)
TOP_CORNER ?= slow
.PHONY: top-timing
top-timing: top-place
	mkdir -p $(TOP_WORK)/timing
	for mode in $(TOP_MODES); do \
	  $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ohp_top/report_modes.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$(TOP_CORNER) \
	    CORNERS=$(TOP_CORNER) TIMING_SOURCE=$(TOP_TIMED) MODE=$$mode MODE_SDC=$(CURDIR)/constraints/ohp_top_$$mode.sdc \
	    TIMING_REPORT=$(TOP_WORK)/timing/$(TOP_TIMED)_$${mode}_$(TOP_CORNER).txt || exit 1; \
	done

# a DEF of a stage's layout for the open tools, which cannot read the router's database
$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	$(TOP_FLOW) $*.odb.def
	mv $(TOP_RESULTS)/$*.odb.def $@

# the top's own abstract and timing views, one corner a session, for the hand-off
# The mode pins choose the slice and test clocks, which a view cannot follow, so each mode has
# views of its own, each written from the mode's view constraints.
TOP_VIEW_MODES := func_400g func_4x100g scan_shift
TOP_VIEW_FILES := $(TOP_VIEWS)/ohp_top.lef \
  $(foreach mode,$(TOP_VIEW_MODES),$(foreach corner,slow fast typical,$(TOP_VIEWS)/ohp_top_$(mode)_$(corner).lib))
$(eval $(call content_stamp,$(TOP_VIEWS)/inputs.sha256,$(TOP_OUT_STAMP) \
  $(foreach mode,$(TOP_VIEW_MODES),constraints/ohp_top_views_$(mode).sdc) flow/common/abstract.tcl))

$(TOP_VIEW_FILES) &: $(TOP_VIEWS)/inputs.sha256 | $(TOP_OUT_TARGET)
	for mode in $(TOP_VIEW_MODES); do \
	  for corner in slow fast typical; do \
	    $(TOP_OUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$${mode}_$$corner \
	      CORNERS=$$corner ABSTRACT_SOURCE=6_final ABSTRACT_MODE=$$mode \
	      ABSTRACT_SDC=$(CURDIR)/constraints/ohp_top_views_$$mode.sdc ABSTRACT_DIR=$(TOP_VIEWS) || exit 1; \
	  done; \
	done
	$(TOP_KEEPOUT_OPEN)

.PHONY: top-views
top-views: $(TOP_VIEW_FILES)

# keep-out of the abstract open below M5, and on M5 to M7 wherever the merged layout leaves it free
# The abstract is written over the whole outline first, as at release 1.0, and kept as
# ohp_top_closed.lef for the bad case of the keep-out placement. The keep-out is the routed DEF's
# blockage, and the shapes over it come from the merged GDS, the partitions' included.
TOP_KEEPOUT_OPEN = mv $(TOP_VIEWS)/ohp_top.lef $(TOP_VIEWS)/ohp_top_closed.lef && \
  python3 scripts/keepout.py open --floorplan $(TOP_OUT)/6_final.def --gds $(TOP_OUT)/6_final.gds \
    --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(TOP_VIEWS)/ohp_top_closed.lef $(TOP_VIEWS)/ohp_top.lef \
    > $(TOP_VIEWS)/keepout.txt && cat $(TOP_VIEWS)/keepout.txt
$(eval $(call content_stamp,$(TOP_VIEWS)/keepout.sha256,scripts/keepout.py))
$(TOP_VIEW_FILES): $(TOP_VIEWS)/keepout.sha256
