LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
PORT_RESULTS ?= $(CURDIR)/build/ohp_port/results/asap7/ohp_port/base
TOP_RESULTS ?= $(CURDIR)/build/ohp_top/results/asap7/ohp_top/base
TOP_OUT ?= $(TOP_RESULTS)

# flat timing of the top through the four partitions, and the clock tree figures, in the router
# One session for each mode and corner, because generated clocks mix corners when several are
# loaded. The routed results are copied first, since the layouts can be rebuilt meanwhile.
FLAT_DIR := $(CURDIR)/build/flat
FLAT_IN := $(FLAT_DIR)/in
FLAT_MODES ?= func_400g func_4x100g scan_shift
FLAT_CORNERS ?= slow typical fast
FLAT_THREADS ?= 4

FLAT_PORT_NETLIST ?= $(FLAT_IN)/port/6_final.v
FLAT_PORT_SPEF ?= $(FLAT_IN)/port/6_final.spef
FLAT_TOP_NETLIST ?= $(FLAT_IN)/top/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_IN)/top/6_final.spef
FLAT_PORT_VIEWS ?= $(FLAT_IN)/views

# $(call flat_reference_session,MODE,CORNER,OUT,other inputs[,timer]): the top's constraints written
# out as the top with the partitions' views reads them, OUT/MODE_CORNER.sdc, in the router unless
# another timer is named
define flat_reference_session
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REFERENCE_SDC=$(3)/$(1)_$(2).sdc FLAT_PORT_VIEWS=$(FLAT_PORT_VIEWS) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_CONSTRAINTS=$(CURDIR)/constraints \
	FLOW_HOME=$(FLOW_HOME) $(4) \
	  $(or $(5),$(LAYPNR)) -threads $(FLAT_THREADS) -no_splash -exit $(CURDIR)/scripts/flat_reference.tcl > $(3)/$(1)_$(2).log 2>&1
endef

# $(call flat_session,MODE,CORNER,OUT,other inputs): one session, writing OUT/MODE_CORNER.*
define flat_session
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_PENDING=$(CURDIR)/signoff/pending \
	FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_SDC=$(CURDIR)/scripts/flat_top.sdc FLAT_CONSTRAINTS=$(CURDIR)/constraints FLOW_HOME=$(FLOW_HOME) \
	FLAT_REFERENCE_SDC=$(FLAT_DIR)/reference/$(1)_$(2).sdc $(4) \
	  $(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit $(CURDIR)/scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1
endef

# The top is laid out on the partition's views, so a partition rebuilt after the top leaves a pair
# whose pins and latencies need not agree, and is refused.
.PHONY: flat-inputs flat-timing flat-bad-input
flat-inputs:
	test $(TOP_OUT)/6_final.v -nt $(PORT_RESULTS)/6_final.v || \
	  { echo "flat-inputs: the partition's layout is newer than the top's, rebuild the top first"; exit 1; }
	rm -rf $(FLAT_IN)
	mkdir -p $(FLAT_IN)/port $(FLAT_IN)/top
	cp $(PORT_RESULTS)/6_final.v $(PORT_RESULTS)/6_final.spef $(FLAT_IN)/port/
	cp $(TOP_OUT)/6_final.v $(TOP_OUT)/6_final.spef $(FLAT_IN)/top/
	mkdir -p $(FLAT_IN)/views
	cp $(foreach corner,$(FLAT_CORNERS),$(PORT_VIEWS)/ohp_port_$(corner).lib) $(FLAT_IN)/views/
	cd $(FLAT_IN) && sha256sum port/* top/* views/* > inputs.sha256

# Every session runs, and the target fails at the end if one of them failed. A session that
# left no rows is entered as failed.
FLAT_ROW := '%-12s %-7s %-14s %-12s %10s %8s  %-6s %s\n'
flat-timing: flat-inputs
	mkdir -p $(FLAT_DIR)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    rm -f $(FLAT_DIR)/$${mode}_$$corner.rows $(FLAT_DIR)/reference/$${mode}_$$corner.sdc; \
	    mkdir -p $(FLAT_DIR)/reference; \
	    $(call flat_reference_session,$${mode},$${corner},$(FLAT_DIR)/reference) || status=1; \
	    tail -n 1 $(FLAT_DIR)/reference/$${mode}_$$corner.log; \
	    $(call flat_session,$${mode},$${corner},$(FLAT_DIR)) || status=1; \
	    tail -n 1 $(FLAT_DIR)/$${mode}_$$corner.log; \
	    [ -s $(FLAT_DIR)/$${mode}_$$corner.rows ] || \
	      printf $(FLAT_ROW) $$mode $$corner session - - - FAIL "ended without results, see $${mode}_$$corner.log" \
	        > $(FLAT_DIR)/$${mode}_$$corner.rows; \
	  done; \
	done; \
	{ printf $(FLAT_ROW) mode corner item clock figure limit result detail; \
	  for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do cat $(FLAT_DIR)/$${mode}_$$corner.rows; done; done; \
	  echo; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do tail -n 1 $(FLAT_DIR)/$${mode}_$$corner.log; done; done; \
	  echo; echo "inputs:"; cat $(FLAT_IN)/inputs.sha256; } > $(FLAT_DIR)/summary.txt; \
	exit $$status

# the session on bad inputs, each of which must fail it: the partition's parasitics missing, cut
# after the first net, the top's in their place, a partition netlist with a cell that no library
# holds, and the written constraints missing
# The cases read the constraints that flat-timing writes, without which three of them failed on
# that file rather than on their own input, so flat-timing comes first.
FLAT_BAD := $(FLAT_DIR)/bad
FLAT_BAD_CASES := missing_spef one_net_spef top_spef unknown_cell missing_reference
flat_bad_missing_spef := FLAT_PORT_SPEF=$(FLAT_BAD)/none.spef
flat_bad_one_net_spef := FLAT_PORT_SPEF=$(FLAT_BAD)/one_net.spef
flat_bad_top_spef := FLAT_PORT_SPEF=$(FLAT_TOP_SPEF)
flat_bad_unknown_cell := FLAT_PORT_NETLIST=$(FLAT_BAD)/unknown_cell.v
flat_bad_missing_reference := FLAT_REFERENCE_SDC=$(FLAT_BAD)/none.sdc

flat-bad-input: flat-timing
	@[ -s $(FLAT_DIR)/reference/func_400g_slow.sdc ] || \
	  { echo "flat-bad-input: no written constraints in $(FLAT_DIR)/reference, run make flat-timing first"; exit 1; }
	rm -rf $(FLAT_BAD)
	mkdir -p $(addprefix $(FLAT_BAD)/,$(FLAT_BAD_CASES))
	sed '/^\*END/q' $(FLAT_PORT_SPEF) > $(FLAT_BAD)/one_net.spef
	sed '0,/ SDFHx1_ASAP7_75t_R /s// SDFHx1_ASAP7_75t_UNKNOWN /' $(FLAT_PORT_NETLIST) > $(FLAT_BAD)/unknown_cell.v
	status=0; \
	$(foreach case,$(FLAT_BAD_CASES),\
	  if $(call flat_session,func_400g,slow,$(FLAT_BAD)/$(case),$(flat_bad_$(case))); then \
	    echo "$(case): passed, but must fail"; status=1; \
	  else \
	    row=$$(grep -h '^func_400g  *slow  *inputs .* FAIL ' $(FLAT_BAD)/$(case)/func_400g_slow.log) && echo "$(case): $$row" || \
	      { echo "$(case): failed, but not on its input"; status=1; }; \
	  fi;) \
	exit $$status

# the same sessions on the constraints as openroad writes them out
# openroad's timer picks reference registers a few picoseconds away from the router's (runs/011:
# 6.4 ps later at FF in shift), and the port budgets count from that pick, so both are read. It
# links only on a technology and the cells' abstracts, the partition's among them.
FLAT_OPENROAD ?= openroad
FLAT_OPENROAD_DIR := $(FLAT_DIR)/openroad
FLAT_OPENROAD_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(KIT_LEFS) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLAT_OPENROAD_DIR)/in/ohp_port.lef

.PHONY: flat-timing-openroad flat-openroad-bad-input
flat-timing-openroad: flat-inputs
	rm -rf $(FLAT_OPENROAD_DIR)
	mkdir -p $(FLAT_OPENROAD_DIR)/in $(FLAT_OPENROAD_DIR)/reference
	cp $(PORT_VIEWS)/ohp_port.lef $(FLAT_OPENROAD_DIR)/in/
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    $(call flat_reference_session,$${mode},$${corner},$(FLAT_OPENROAD_DIR)/reference,\
	      FLAT_REFERENCE_LEFS="$(FLAT_OPENROAD_LEFS)",$(FLAT_OPENROAD)) || status=1; \
	    tail -n 1 $(FLAT_OPENROAD_DIR)/reference/$${mode}_$$corner.log; \
	    $(call flat_session,$${mode},$${corner},$(FLAT_OPENROAD_DIR),\
	      FLAT_REFERENCE_SDC=$(FLAT_OPENROAD_DIR)/reference/$${mode}_$$corner.sdc) || status=1; \
	    tail -n 1 $(FLAT_OPENROAD_DIR)/$${mode}_$$corner.log; \
	    [ -s $(FLAT_OPENROAD_DIR)/$${mode}_$$corner.rows ] || \
	      printf $(FLAT_ROW) $$mode $$corner session - - - FAIL "ended without results, see $${mode}_$$corner.log" \
	        > $(FLAT_OPENROAD_DIR)/$${mode}_$$corner.rows; \
	  done; \
	done; \
	{ printf $(FLAT_ROW) mode corner item clock figure limit result detail; \
	  for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do cat $(FLAT_OPENROAD_DIR)/$${mode}_$$corner.rows; done; done; \
	  echo; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do tail -n 1 $(FLAT_OPENROAD_DIR)/$${mode}_$$corner.log; done; done; \
	  echo; echo "inputs:"; cat $(FLAT_IN)/inputs.sha256; cd $(FLAT_OPENROAD_DIR) && sha256sum in/*; } > $(FLAT_OPENROAD_DIR)/summary.txt; \
	exit $$status

# openroad's reference session without the partition's abstract, which must write no constraints,
# and the flat session on its missing output, which must fail on that input
FLAT_OPENROAD_BAD := $(FLAT_OPENROAD_DIR)/bad
flat-openroad-bad-input: flat-inputs
	rm -rf $(FLAT_OPENROAD_BAD)
	mkdir -p $(FLAT_OPENROAD_BAD)/reference
	if $(call flat_reference_session,scan_shift,fast,$(FLAT_OPENROAD_BAD)/reference,\
	  FLAT_REFERENCE_LEFS="$(filter-out %/ohp_port.lef,$(FLAT_OPENROAD_LEFS))",$(FLAT_OPENROAD)); then \
	  echo "no_abstract: the reference session passed, but must fail"; exit 1; \
	fi; \
	tail -n 1 $(FLAT_OPENROAD_BAD)/reference/scan_shift_fast.log; \
	if [ -e $(FLAT_OPENROAD_BAD)/reference/scan_shift_fast.sdc ]; then \
	  echo "no_abstract: the reference session wrote constraints, but must write none"; exit 1; \
	fi; \
	if $(call flat_session,scan_shift,fast,$(FLAT_OPENROAD_BAD),FLAT_REFERENCE_SDC=$(FLAT_OPENROAD_BAD)/reference/scan_shift_fast.sdc); then \
	  echo "no_abstract: the flat session passed, but must fail"; exit 1; \
	fi; \
	row=$$(grep -h '^scan_shift  *fast  *inputs .* FAIL .*scan_shift_fast.sdc' $(FLAT_OPENROAD_BAD)/scan_shift_fast.log) && \
	  echo "no_abstract: $$row" || { echo "no_abstract: the flat session failed, but not on the missing constraints"; exit 1; }
