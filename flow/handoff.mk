.PHONY: handoff check-handoff check-handoff-bad handoff-sdc-bad

# hand-off bundle of both levels, copied from the layouts that sign-off judged
# The target has no prerequisites, because the views' own rules would bring back the layout flow,
# which can redo a stage by file date and write a GDS that no run has judged. It copies what is
# there and stops if a file is missing or is not the one that sign-off recorded.
HANDOFF ?= build/handoff
HANDOFF_DIR = $(abspath $(HANDOFF))
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LEVELS := ohp_port ohp_top
HANDOFF_MODES := func_400g func_4x100g scan_shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_JOBS ?= 4
HANDOFF_TOLERANCE ?= 0.1

# sources of each level: routed results, views, and the sign-off's folder with its report, the
# parasitics that it extracted and its own timing
HANDOFF_RESULTS_ohp_port ?= $(PORT_RESULTS)
HANDOFF_RESULTS_ohp_top ?= $(TOP_OUT)
HANDOFF_VIEWS_ohp_port ?= $(PORT_VIEWS)
HANDOFF_VIEWS_ohp_top ?= $(TOP_VIEWS)
HANDOFF_SIGNOFF_ohp_port ?= build/signoff/ohp_port
HANDOFF_SIGNOFF_ohp_top ?= build/signoff/$(TOP_SIGNOFF_NAME)
HANDOFF_PARASITICS_ohp_port ?= $(HANDOFF_SIGNOFF_ohp_port)/parasitics
HANDOFF_PARASITICS_ohp_top ?= $(HANDOFF_SIGNOFF_ohp_top)/parasitics

handoff_process_slow := SS
handoff_process_typical := TT
handoff_process_fast := FF

# timing views: the partition's serve every mode, the top has views of its own for each mode
handoff_libs = $(if $(filter ohp_top,$(1)),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).lib)),\
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib))

handoff_sources = $(addprefix $(HANDOFF_RESULTS_$(1))/,6_final.gds 6_final.def 6_final.v scan_chains.txt) \
  $(HANDOFF_VIEWS_$(1))/$(1).lef $(HANDOFF_SIGNOFF_$(1))/report.json $(addprefix $(HANDOFF_VIEWS_$(1))/,$(call handoff_libs,$(1))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS_$(1))/$(handoff_process_$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF_$(1))/timing/$(mode)/$(handoff_process_$(corner))/sta.tsv))
HANDOFF_SOURCES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sources,$(level)))

# An ECO top's sign-off also reads the routed top that the ECO started from, which is not handed
# off. check-handoff-bad hands that DEF in as the top's, which must fail.
HANDOFF_STARTS = $(shell sed -n 's/^start *= *"\(.*\)"/\1/p' signoff/$(TOP_SIGNOFF_NAME).toml)
HANDOFF_REPORTS = $(foreach level,$(HANDOFF_LEVELS),--report $(level)=$(HANDOFF_SIGNOFF_$(level))/report.json) \
  $(addprefix --start ,$(HANDOFF_STARTS))
HANDOFF_JUDGED = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level):$(HANDOFF_RESULTS_$(level))/,6_final.gds 6_final.def)) \
  $(addprefix ohp_port:$(HANDOFF_VIEWS_ohp_port)/,ohp_port.lef $(foreach corner,$(HANDOFF_CORNERS),ohp_port_$(corner).lib))
HANDOFF_CHECK = python3 scripts/check_handoff.py bundle $(HANDOFF_REPORTS) $(addprefix --kit-lef ,$(KIT_LEFS))

# the top is read with the bundle's own copy of the partition's views
ASAP7 := $(FLOW_HOME)/platforms/asap7
handoff_macro_lefs = $(ASAP7)/lef/fakeram_256x64.lef $(if $(filter ohp_top,$(1)),$(HANDOFF_DIR)/ohp_port/ohp_port.lef)
handoff_macro_libs = $(ASAP7)/lib/NLDM/fakeram_256x64.lib $(if $(filter ohp_top,$(1)),$(HANDOFF_DIR)/ohp_port/ohp_port_$(2).lib)
handoff_def = $(abspath $(HANDOFF_RESULTS_$(1)))/6_final.def
handoff_ungated = awk '/^ *[a-z_]+ *\(.*\) *\{/ { match($$0, /[a-z_]+/); group = substr($$0, RSTART, RLENGTH); if (group == "pin") pin = $$0 } group == "timing" && pin ~ /\(GCLK\)/ && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ { sub(/when.*/, "") } { print }'

# $(call handoff_session,LEVEL,MODE,CORNER,SDC,settings): one timing session on the judged layout
# The sessions run in openroad, because only its timer has the inner commands with which the port
# budget procedure picks the reference registers as sign-off picks them. The router's stand-ins for
# those commands chose other registers in the partition's func_400g mode.
handoff_session = FLOW_HOME=$(FLOW_HOME) HANDOFF_SEQ_DIR=$(HANDOFF_WORK)/liberty \
  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(4) \
  HANDOFF_DEF=$(call handoff_def,$(1)) HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
  HANDOFF_MACRO_LIBS="$(call handoff_macro_libs,$(1),$(3))" HANDOFF_MACRO_LEFS="$(call handoff_macro_lefs,$(1))" $(5) \
  openroad -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/handoff_sdc.tcl

# $(call handoff_compare,LEVEL,MODE,CORNER,STAND-ALONE TABLE)
handoff_compare = python3 scripts/check_handoff.py timing --label "$(1) $(2) $(3)" --tolerance $(HANDOFF_TOLERANCE) \
  --signoff $(HANDOFF_SIGNOFF_$(1))/timing/$(2)/$(handoff_process_$(3))/sta.tsv $(HANDOFF_WORK)/$(1)_$(2)_$(3).committed $(4)

# each mode and corner: the committed SDC is read with sign-off's procedures and written out, the
# written one is read alone, and both are timed and compared endpoint by endpoint
# $(call handoff_timing,LEVEL,MODE,CORNER)
define handoff_timing
$(HANDOFF_WORK)/$(1)_$(2)_$(3).rows:
	@echo "handoff: timing $(1) $(2) $(3)"
	@$(call handoff_session,$(1),$(2),$(3),$(CURDIR)/constraints/$(1)_$(2).sdc,HANDOFF_WRITE=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)_$(2)_$(3).committed) \
	  > $(HANDOFF_WORK)/$(1)_$(2)_$(3)_committed.log 2>&1 && \
	$(call handoff_session,$(1),$(2),$(3),$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc,HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)_$(2)_$(3).standalone) \
	  > $(HANDOFF_WORK)/$(1)_$(2)_$(3)_standalone.log 2>&1 && \
	$(call handoff_compare,$(1),$(2),$(3),$(HANDOFF_WORK)/$(1)_$(2)_$(3).standalone) > $$@.new; \
	status=$$$$?; \
	[ -s $$@.new ] || { grep -h '^handoff_sdc: FAIL' $(HANDOFF_WORK)/$(1)_$(2)_$(3)_*.log || \
	  echo "handoff_sdc: FAIL $(1) $(2) $(3): a session ended without a verdict, see its log"; } > $$@.new; \
	mv $$@.new $$@; exit $$$$status
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing,$(level),$(mode),$(corner))))))
HANDOFF_TIMED = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/$(level)_$(mode)_$(corner).rows)))

handoff:
	@missing=; for file in $(HANDOFF_SOURCES); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	  echo "handoff: these files are missing or empty, so the layouts need their views and a sign-off run first:"; \
	  printf '  %s\n' $$missing; exit 1; \
	fi
	python3 scripts/check_handoff.py sources $(HANDOFF_REPORTS) $(HANDOFF_JUDGED) \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),--constraint $(level):constraints/$(level)_$(mode).sdc))
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))
	$(foreach level,$(HANDOFF_LEVELS),{ \
	  cp $(HANDOFF_RESULTS_$(level))/6_final.gds $(HANDOFF_DIR)/$(level)/$(level).gds && \
	  cp $(HANDOFF_RESULTS_$(level))/6_final.v $(HANDOFF_DIR)/$(level)/$(level).v && \
	  cp $(HANDOFF_RESULTS_$(level))/scan_chains.txt $(HANDOFF_DIR)/$(level)/$(level)_scan_chains.txt && \
	  cp $(HANDOFF_VIEWS_$(level))/$(level).lef $(HANDOFF_DIR)/$(level)/ && \
	  cp $(addprefix $(HANDOFF_VIEWS_$(level))/,$(call handoff_libs,$(level))) $(HANDOFF_DIR)/$(level)/ && \
	  $(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(HANDOFF_PARASITICS_$(level))/$(handoff_process_$(corner)).spef $(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef && ) \
	  true; } || exit 1;)

# netlists with the fill, tap and decap cells, written by the router from the judged DEF
	$(foreach level,$(HANDOFF_LEVELS),\
	  HANDOFF_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(KIT_LEFS) $(call handoff_macro_lefs,$(level))" \
	  HANDOFF_DEF=$(call handoff_def,$(level)) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(level)/$(level)_physical.v \
	  $(OPENROAD_EXE) -no_init -no_splash -threads 4 -exit $(CURDIR)/scripts/handoff_netlist.tcl \
	    > $(HANDOFF_WORK)/$(level)_netlist.log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/$(level)_netlist.log; exit 1; };)

# The clock arc of the kit's clock gates is conditional on the enables, and the timer passes no
# rising edge through a gate whose ENA or SE is held at 1, which leaves every register behind a
# gate untimed in shift. Sign-off times with that condition taken out of the sequential
# libraries, and so do these sessions.
	mkdir -p $(HANDOFF_WORK)/liberty
	for library in $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_*VT_[STF][STF]_nldm_220123.lib); do \
	  $(handoff_ungated) $$library > $(HANDOFF_WORK)/liberty/$$(basename $$library) || exit 1; \
	done

# stand-alone constraints of every mode and corner, one thread a session
# A failed comparison leaves the bundle without its manifest, and the bundle check still runs.
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(HANDOFF_TIMED) > $(HANDOFF_WORK)/timing.log 2>&1 || status=1; \
	for rows in $(HANDOFF_TIMED); do [ -s $$rows ] || echo "handoff_sdc: FAIL $$rows was not written" > $$rows; done; \
	cat $(HANDOFF_TIMED) > $(HANDOFF_WORK)/sdc_timing.txt; \
	grep -h '^FAIL\|^handoff' $(HANDOFF_WORK)/sdc_timing.txt; \
	if [ $$status = 0 ]; then \
	  cd $(HANDOFF_DIR) && find $(HANDOFF_LEVELS) -type f | LC_ALL=C sort | xargs sha256sum > MANIFEST.sha256 && cd $(CURDIR); \
	  find $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS)) -type f -exec chmod a-w {} +; \
	fi; \
	$(HANDOFF_CHECK) $(HANDOFF_DIR) || status=1; \
	exit $$status

check-handoff:
	$(HANDOFF_CHECK) $(HANDOFF_DIR)

# the bundle check on damaged copies, each of which must fail it on its own item
# A copy shares the bundle's files by hard link, and the damaging script replaces every file that
# it changes, so the bundle itself stays as it is.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_CASES := gds_byte lib_pin lef_direction netlist_port missing_file manifest_byte empty_spef physical_dropped sdc_procedures
handoff_bad_gds_byte := ohp_top/judged_gds
handoff_bad_lib_pin := ohp_port/ohp_port_typical.lib
handoff_bad_lef_direction := ohp_port/ports/ohp_port.v
handoff_bad_netlist_port := ohp_port/ports/ohp_port.v
handoff_bad_missing_file := ohp_top/complete
handoff_bad_manifest_byte := manifest
handoff_bad_empty_spef := ohp_port/complete
handoff_bad_physical_dropped := ohp_top/physical
handoff_bad_sdc_procedures := ohp_port/ohp_port_func_400g_slow.sdc
# the top's views of each mode: one mode's view under another's name, a mode's view missing, a view cut short
HANDOFF_BAD_CASES += view_swapped view_missing view_cut
handoff_bad_view_swapped := ohp_top/views/ohp_top_func_4x100g_fast.lib
handoff_bad_view_missing := ohp_top/complete
handoff_bad_view_cut := ohp_top/views/ohp_top_scan_shift_slow.lib

check-handoff-bad:
	@[ -s $(HANDOFF_DIR)/MANIFEST.sha256 ] || { echo "check-handoff-bad: no bundle in $(HANDOFF), run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	@status=0; \
	$(foreach case,$(HANDOFF_BAD_CASES),\
	  mkdir -p $(HANDOFF_BAD)/$(case); \
	  cp -al $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS) MANIFEST.sha256) $(HANDOFF_BAD)/$(case)/ && \
	  python3 tests/cases/handoff_damage.py $(case) $(HANDOFF_BAD)/$(case) || status=1; \
	  if $(HANDOFF_CHECK) $(HANDOFF_BAD)/$(case) > $(HANDOFF_BAD)/$(case).txt 2>&1; then \
	    echo "$(case): passed, but must fail"; status=1; \
	  elif line=$$(grep -m1 '^FAIL  $(handoff_bad_$(case)) ' $(HANDOFF_BAD)/$(case).txt); then \
	    echo "$(case): $$line"; \
	  else \
	    echo "$(case): failed, but not on $(handoff_bad_$(case))"; tail -n 1 $(HANDOFF_BAD)/$(case).txt; status=1; \
	  fi;) \
	python3 tests/cases/handoff_damage.py source_gds $(HANDOFF_BAD)/source_gds $(HANDOFF_DIR)/ohp_top/ohp_top.gds || status=1; \
	if python3 scripts/check_handoff.py sources $(HANDOFF_REPORTS) ohp_top:$(HANDOFF_BAD)/source_gds/6_final.gds \
	    > $(HANDOFF_BAD)/source_gds.txt 2>&1; then \
	  echo "source_gds: passed, but must fail"; status=1; \
	elif line=$$(grep -m1 '^FAIL  ohp_top/6_final.gds ' $(HANDOFF_BAD)/source_gds.txt); then \
	  echo "source_gds: $$line"; \
	else \
	  echo "source_gds: failed, but not on the GDS"; status=1; \
	fi; \
	$(if $(HANDOFF_STARTS),$(handoff_start_bad)) \
	exit $$status

define handoff_start_bad
if python3 scripts/check_handoff.py sources $(HANDOFF_REPORTS) $(addprefix ohp_top:,$(HANDOFF_STARTS)) \
    > $(HANDOFF_BAD)/start_def.txt 2>&1; then \
  echo "start_def: passed, but must fail"; status=1; \
elif line=$$(grep -m1 '^FAIL  ohp_top/6_final.def ' $(HANDOFF_BAD)/start_def.txt); then \
  echo "start_def: $$line"; \
else \
  echo "start_def: failed, but not on the DEF"; status=1; \
fi;
endef

# the timing comparison on damaged stand-alone SDCs of the partition, each of which must fail it
HANDOFF_SDC_BAD_CASES := input_delay dropped_output
handoff-sdc-bad:
	@[ -s $(HANDOFF_WORK)/ohp_port_func_400g_slow.committed ] || \
	  { echo "handoff-sdc-bad: no committed slack table in $(HANDOFF_WORK), run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BAD)/sdc
	mkdir -p $(HANDOFF_BAD)/sdc
	@status=0; \
	$(foreach case,$(HANDOFF_SDC_BAD_CASES),\
	  python3 tests/cases/handoff_sdc_damage.py $(case) $(HANDOFF_DIR)/ohp_port/ohp_port_func_400g_slow.sdc $(HANDOFF_BAD)/sdc/$(case).sdc || status=1; \
	  $(call handoff_session,ohp_port,func_400g,slow,$(HANDOFF_BAD)/sdc/$(case).sdc,HANDOFF_SLACKS=$(HANDOFF_BAD)/sdc/$(case).standalone) \
	    > $(HANDOFF_BAD)/sdc/$(case).log 2>&1 & ) \
	wait; \
	$(foreach case,$(HANDOFF_SDC_BAD_CASES),\
	  if $(call handoff_compare,ohp_port,func_400g,slow,$(HANDOFF_BAD)/sdc/$(case).standalone) > $(HANDOFF_BAD)/sdc/$(case).txt 2>&1; then \
	    echo "$(case): passed, but must fail"; status=1; \
	  elif line=$$(grep -m1 '^FAIL  .* endpoints ' $(HANDOFF_BAD)/sdc/$(case).txt); then \
	    echo "$(case): $$line"; \
	  else \
	    echo "$(case): failed, but not on its endpoints"; tail -n 2 $(HANDOFF_BAD)/sdc/$(case).txt; status=1; \
	  fi;) \
	exit $$status

# the top's abstract against the keep-out of its floorplan, read from the judged DEF, and against the
# merged layout of the bundle, with damaged copies closed as at release 1.0, closed on M5 to M7 alone,
# with M6's shapes in the keep-out left bare and with M2 open over the outline
HANDOFF_CHECK += --floorplan ohp_top=$(call handoff_def,ohp_top) --layer-map $(ASAP7)/KLayout/asap7.lyt
HANDOFF_BAD_CASES += keepout_closed keepout_upper keepout_bare keepout_dropped
handoff_bad_keepout_closed := ohp_top/keepout_lower
handoff_bad_keepout_upper := ohp_top/keepout_upper
handoff_bad_keepout_bare := ohp_top/keepout_upper
handoff_bad_keepout_dropped := ohp_top/outline
