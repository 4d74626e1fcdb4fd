# release 1.2: the metal-only ECO on the routed top
# The ECO starts from release 1.1's routed database and its extracted parasitics, writes the
# filler step's database of its own variant, and the flow's final report and GDS steps finish it.
ECO1_INPUTS := flow/eco1/eco1.tcl flow/eco1/gating.txt constraints/ohp_top_func_400g.sdc
# The stamp stands beside the top's results, which a new layout of the base top clears.
$(eval $(call content_stamp,$(TOP_WORK)/eco1_inputs.sha256,$(ECO1_INPUTS)))

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_WORK)/eco1_inputs.sha256 $(TOP_RESULTS)/finished.sha256
	rm -rf $(TOP_WORK)/logs/asap7/ohp_top/eco1 $(TOP_WORK)/reports/asap7/ohp_top/eco1 $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco1/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 \
	  ECO_START=$(TOP_RESULTS)/6_final.odb ECO_START_SPEF=$(TOP_RESULTS)/6_final.spef \
	  ECO_SDC=$(CURDIR)/constraints/ohp_top_func_400g.sdc CORNERS=slow ECO_FORMS=$(CURDIR)/flow/eco1/gating.txt
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP_ECO_RESULTS)/scan_chains.txt

$(TOP_RESULTS)/finished.sha256: top-final

# the final report, the netlist, parasitics and GDS of the ECO, once for each ECO database
.PHONY: top-eco1 top-eco1-plan
top-eco1: $(TOP_ECO_RESULTS)/6_1_fill.odb
	if [ -f $(TOP_ECO_RESULTS)/finished.sha256 ] && sha256sum --check --status $(TOP_ECO_RESULTS)/finished.sha256; then \
	  echo "$(TOP_ECO_RESULTS)/6_final.gds is the one finished from this ECO database"; \
	else \
	  cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc && \
	  $(TOP_ECO_FLOW) do-6_report do-gds && python3 scripts/gds_fixed_dates.py $(TOP_ECO_RESULTS)/6_final.gds && \
	  sha256sum $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds \
	    > $(TOP_ECO_RESULTS)/finished.sha256; \
	fi

$(TOP_ECO_RESULTS)/finished.sha256: top-eco1

# the spares and taps that the ECO would choose, without changing anything
top-eco1-plan: top-final
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco1/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1_plan \
	  ECO_START=$(TOP_RESULTS)/6_final.odb ECO_START_SPEF=$(TOP_RESULTS)/6_final.spef \
	  ECO_SDC=$(CURDIR)/constraints/ohp_top_func_400g.sdc CORNERS=slow ECO_FORMS=$(CURDIR)/flow/eco1/gating.txt ECO_PLAN_ONLY=1

# setup and hold at the changed registers before and after the ECO, in every mode and corner,
# one session each, from each layout's own parasitics
ECO1_PATHS := $(TOP_WORK)/eco1_paths
.PHONY: top-eco1-paths
top-eco1-paths: top-eco1
	rm -rf $(ECO1_PATHS)
	mkdir -p $(ECO1_PATHS)
	for layout in base eco1; do \
	  for mode in func_400g func_4x100g scan_shift; do \
	    for corner in slow typical fast; do \
	      $(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco1/eco1_paths.tcl RUN_LOG_NAME_STEM=paths_$${layout}_$${mode}_$$corner \
	        CORNERS=$$corner PATHS_MODE=$$mode PATHS_SDC=$(CURDIR)/constraints/ohp_top_$$mode.sdc \
	        PATHS_DB=$(TOP_WORK)/results/asap7/ohp_top/$$layout/6_final.odb \
	        PATHS_SPEF=$(TOP_WORK)/results/asap7/ohp_top/$$layout/6_final.spef \
	        PATHS_OUT=$(ECO1_PATHS)/$${layout}_$${mode}_$$corner.txt > $(ECO1_PATHS)/$${layout}_$${mode}_$$corner.log 2>&1 || exit 1; \
	      echo "$$layout $$(grep '^eco paths' $(ECO1_PATHS)/$${layout}_$${mode}_$$corner.log)"; \
	    done; \
	  done; \
	done

# each used spare's distance to the farthest register that its output reaches
.PHONY: top-eco1-reach
top-eco1-reach: top-eco1
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco1/eco1_reach.tcl RUN_LOG_NAME_STEM=eco1_reach \
	  REACH_DB=$(TOP_ECO_RESULTS)/6_final.odb REACH_SPARES=$(TOP_ECO_RESULTS)/eco1_spares.txt \
	  REACH_OUT=$(TOP_WORK)/eco1_reach.txt > $(TOP_WORK)/eco1_reach.log 2>&1 || { tail -n 5 $(TOP_WORK)/eco1_reach.log; exit 1; }
	grep '^eco reach' $(TOP_WORK)/eco1_reach.log
