# a stand-in of the chip's monitor placed in the top's keep-out against the top's abstract, and
# against the abstract written over the whole outline, which must report overlaps
# Neither target has prerequisites, since the views' rule would bring back the layout flow. Both
# read the abstracts that the top's view rule left.
KEEPOUT_WORK = $(CURDIR)/build/keepout
KEEPOUT_MONITOR := tests/cases/keepout_monitor.lef
KEEPOUT_SAYS := overlapping shape pairs

# $(call keepout_session,ABSTRACT,FOLDER)
keepout_session = mkdir -p $(KEEPOUT_WORK)/$(2) && \
  area=$$(python3 scripts/keepout.py window $(TOP_OUT)/6_final.def) && \
  KEEPOUT_AREA="$$area" KEEPOUT_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  KEEPOUT_BLOCK_LEF=$(1) KEEPOUT_MONITOR_LEF=$(CURDIR)/$(KEEPOUT_MONITOR) KEEPOUT_WORK=$(KEEPOUT_WORK)/$(2) \
  $(LAYPNR) -threads 2 -no_splash -exit $(CURDIR)/scripts/keepout_place.tcl > $(KEEPOUT_WORK)/$(2)/place.log 2>&1

.PHONY: keepout-place keepout-place-bad
keepout-place:
	@[ -s $(TOP_VIEWS)/ohp_top.lef ] || { echo "keepout-place: no abstract in $(TOP_VIEWS), run make top-views first"; exit 1; }
	@$(call keepout_session,$(TOP_VIEWS)/ohp_top.lef,open); \
	status=$$?; \
	sed -n '/^monitor at/,$$p' $(KEEPOUT_WORK)/open/place.log; \
	exit $$status

keepout-place-bad:
	@[ -s $(TOP_VIEWS)/ohp_top_closed.lef ] || { echo "keepout-place-bad: no closed abstract in $(TOP_VIEWS), run make top-views first"; exit 1; }
	@$(call keepout_session,$(TOP_VIEWS)/ohp_top_closed.lef,closed); \
	status=$$?; \
	sed -n '/^monitor at/,/^outlines/p' $(KEEPOUT_WORK)/closed/place.log; \
	if [ $$status -eq 0 ]; then echo "keepout-place-bad: passed against the closed abstract, but must fail"; exit 1; fi; \
	grep -m 1 -F '$(KEEPOUT_SAYS)' $(KEEPOUT_WORK)/closed/place.log || \
	  { tail -n 5 $(KEEPOUT_WORK)/closed/place.log; echo "keepout-place-bad: the session failed, but not on overlaps"; exit 1; }
