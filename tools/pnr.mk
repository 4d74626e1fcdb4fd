LAYPNR ?= /usr/local/bin/laypnr
OPENROAD_EXE := $(LAYPNR)

.PHONY: FORCE
FORCE:

# $(call content_stamp,STAMP,FILES) writes STAMP only when the content of FILES changes, so that
# a stage that depends on STAMP is redone for a changed file and never for a new date alone
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(notdir $$(@D)): new inputs"; fi
endef

# the layout tool's own settings, an input of both levels' layouts
include tools/layout_settings.mk

KIT_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# the flow starts from the synthesized netlist, so its own synthesis is marked as done, and the
# level's results are cleared whenever its inputs change
# The flow's own make runs one step at a time, because some of its files are made as a side
# effect of another step and a parallel make asks for them too early.
# $(call layout_flow,WORK,RESULTS,CONFIG,NETLIST,SDC,extra settings)
layout_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(3) WORK_HOME=$(1) OPENROAD_EXE=$(OPENROAD_EXE) \
  SYNTH_NETLIST_FILES=$(abspath $(4)) SDC_FILE=$(abspath $(5)) $(6) \
  -o $(2)/1_2_yosys.v -o $(2)/1_2_yosys.sdc

define start_flow
	rm -rf $(1)/results $(1)/logs $(1)/reports $(1)/objects
	mkdir -p $(2)
	cp $(3) $(2)/1_2_yosys.v
	cp $(4) $(2)/1_2_yosys.sdc
endef

# cell area of a level's netlist with its scan flops, from which the outlines follow
define cell_area
build/$(1)/cell_area.mk: build/synth/$(1)/$(1).v flow/common/cell_area.py
	mkdir -p $$(@D)
	python3 flow/common/cell_area.py --variable $(2)_CELL_AREA $$(addprefix --lef ,$$(KIT_LEFS)) $$< > $$@
endef
$(eval $(call cell_area,ohp_port,PORT))
$(eval $(call cell_area,ohp_top,TOP))

# partition
PORT_CONFIG := $(CURDIR)/flow/ohp_port/config.mk
PORT_WORK := $(CURDIR)/build/ohp_port
PORT_RESULTS := $(PORT_WORK)/results/asap7/ohp_port/base
PORT_NETLIST ?= build/synth/ohp_port/ohp_port.v
PORT_FLOW_SDC ?= flow/ohp_port/flow.sdc
PORT_MODES ?= func_400g func_4x100g
PORT_FLOW = $(call layout_flow,$(PORT_WORK),$(PORT_RESULTS),$(PORT_CONFIG),$(PORT_NETLIST),$(PORT_FLOW_SDC))

# the notch follows the top's width, so the top's netlist area is an input too
PORT_INPUTS := $(PORT_NETLIST) $(PORT_FLOW_SDC) $(foreach mode,func_400g func_4x100g scan_shift,constraints/ohp_port_$(mode).sdc) \
  $(addprefix flow/ohp_port/,config.mk floorplan.tcl pins.tcl pdn.tcl tapcell.tcl strips.tcl strips_release.tcl eco_port_margins.tcl) \
  $(filter-out %.py %/image.tcl %/abstract.tcl,$(sort $(wildcard flow/common/*))) build/ohp_port/cell_area.mk build/ohp_top/cell_area.mk tools/eco_modes.tcl \
  tools/layout_settings.mk scripts/gds_fixed_dates.py
$(eval $(call content_stamp,$(PORT_WORK)/inputs.sha256,$(PORT_INPUTS)))

$(PORT_RESULTS)/1_2_yosys.v: $(PORT_WORK)/inputs.sha256
	$(call start_flow,$(PORT_WORK),$(PORT_RESULTS),$(PORT_NETLIST),$(PORT_FLOW_SDC))

.PHONY: port-floorplan port-place port-cts port-grt port-route port-final
port-floorplan: $(PORT_RESULTS)/1_2_yosys.v
	$(PORT_FLOW) floorplan

port-place: port-floorplan
	$(PORT_FLOW) place

port-cts: port-place
	$(PORT_FLOW) cts

port-grt: port-cts
	$(PORT_FLOW) grt

port-route: port-grt
	$(PORT_FLOW) route

# the GDS carries no dates, so that a layout merged again from the same database is the same file
# The finishing step runs only when the routed database or the GDS differs from the pair that it
# last left, since the flow's own make merges the GDS again on every call, and a sign-off run may
# be reading it.
# $(call finish_once,RESULTS,FLOW)
define finish_once
	if [ -f $(1)/finished.sha256 ] && sha256sum --check --status $(1)/finished.sha256; then \
	  echo "$(1)/6_final.gds is the one finished from this routed database"; \
	else \
	  $(2) finish && python3 scripts/gds_fixed_dates.py $(1)/6_final.gds && \
	  sha256sum $(1)/5_route.odb $(1)/6_final.odb $(1)/6_final.gds > $(1)/finished.sha256; \
	fi
endef

port-final: port-route
	$(call finish_once,$(PORT_RESULTS),$(PORT_FLOW))

# stage timing at the slow corner, one session for each functional mode
PORT_PLACED ?= 3_place
PORT_TIMED ?= $(PORT_PLACED)
.PHONY: port-timing
port-timing: port-place
	mkdir -p $(PORT_WORK)/timing
	for mode in $(PORT_MODES); do \
	  $(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ohp_port/report_modes.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	    CORNERS=slow TIMING_SOURCE=$(PORT_TIMED) MODE=$$mode MODE_SDC=$(CURDIR)/constraints/ohp_port_$$mode.sdc \
	    TIMING_REPORT=$(PORT_WORK)/timing/$$mode.txt || exit 1; \
	done

# abstract and timing views for the top from the routed partition, one corner a session
PORT_VIEWS := $(PORT_WORK)/abstract
PORT_VIEW_SOURCE ?= 6_final
PORT_VIEW_FILES := $(PORT_VIEWS)/ohp_port.lef $(foreach corner,slow fast typical,$(PORT_VIEWS)/ohp_port_$(corner).lib)
$(eval $(call content_stamp,$(PORT_VIEWS)/inputs.sha256,$(PORT_WORK)/inputs.sha256 constraints/ohp_port_views.sdc flow/common/abstract.tcl))

$(PORT_VIEW_FILES) &: $(PORT_VIEWS)/inputs.sha256 | port-final
	for corner in slow fast typical; do \
	  $(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_SOURCE=$(PORT_VIEW_SOURCE) ABSTRACT_SDC=$(CURDIR)/constraints/ohp_port_views.sdc \
	    ABSTRACT_DIR=$(PORT_VIEWS) || exit 1; \
	done

.PHONY: port-views
port-views: $(PORT_VIEW_FILES)

# a DEF of a stage's layout for the open tools, which cannot read the router's database
PORT_CHECKED ?= $(PORT_PLACED)
$(PORT_RESULTS)/%.def: $(PORT_RESULTS)/%.odb
	$(PORT_FLOW) $*.odb.def
	mv $(PORT_RESULTS)/$*.odb.def $@

# equivalence of each level's last layout netlist to its RTL
# The chains are held still by scan_en, and the scan outputs, which the RTL ties low, come off
# both the reference and a copy of the netlist.
EQ_FINAL_DIR = $(realpath build)/eq_final

define eqcheck_final_level
.PHONY: equivalence-final-$(2)
equivalence-final-$(2): $(2)-final
	rm -rf $$(EQ_FINAL_DIR)/$(1)
	mkdir -p $$(EQ_FINAL_DIR)/$(1)/in
	python3 tools/strip_port.py scan_out < $$($(3)_RESULTS)/6_final.v > $$(EQ_FINAL_DIR)/$(1)/in/net.v
	cp -r $(SYNTH_DIR)/$(1)/stages $$(EQ_FINAL_DIR)/$(1)/in/stages
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(SYNTH_LIBS)) $$(addprefix --blackbox ,$$(SYNTH_BOXES_$(1))) \
		--remove-port scan_out -o $$(EQ_FINAL_DIR)/$(1)/in/ref.v --findings $$(EQ_FINAL_DIR)/$(1)/in/findings.txt \
		$$(call design_files,$(1))
	{ tclsh tools/eqcheck_job.tcl designs/$(1).json $$(EQ_FINAL_DIR)/$(1)/in/findings.txt $$(SYNTH_LIBS); \
	  echo "constants: {scan_en: 0}"; } > $$(EQ_FINAL_DIR)/$(1)/job.yaml
	cd $$(EQ_FINAL_DIR)/$(1) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$$$?; tail -n 5 eqcheck.log; exit $$$$status; }
endef
$(eval $(call eqcheck_final_level,ohp_port,port,PORT))
$(eval $(call eqcheck_final_level,ohp_top,top,TOP))

.PHONY: equivalence-final
equivalence-final: equivalence-final-port equivalence-final-top
