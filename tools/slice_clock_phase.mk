LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow

# the slice clock's high and low phase at every register clock pin behind the slice muxes, at the
# top and inside the four partitions, in a flat session on the routed pair at SS and FF
# The routed results are copied first, since the layouts can be rebuilt meanwhile.
PHASE_DIR := $(CURDIR)/build/slice_clock_phase
PHASE_IN := $(PHASE_DIR)/in
PHASE_CORNERS ?= SS FF
PHASE_THREADS ?= 4

# $(call phase_session,CORNER,OUT,other inputs) writes OUT/phase_CORNER.txt and its log
# A session that wrote no table is entered as failed, whatever its exit.
define phase_session
	rm -f $(2)/phase_$(1).txt; \
	start=$$(date +%s); \
	PHASE_CORNER=$(1) PHASE_OUT=$(2)/phase_$(1).txt FLOW_HOME=$(FLOW_HOME) \
	PHASE_PORT_NETLIST=$(PHASE_IN)/port/6_final.v PHASE_PORT_SPEF=$(PHASE_IN)/port/6_final.spef \
	PHASE_TOP_NETLIST=$(PHASE_IN)/top/6_final.v PHASE_TOP_SPEF=$(PHASE_IN)/top/6_final.spef $(3) \
	  $(LAYPNR) -threads $(PHASE_THREADS) -no_splash -exit $(CURDIR)/scripts/slice_clock_phase.tcl \
	  > $(2)/phase_$(1).log 2>&1 || status=1; \
	[ -s $(2)/phase_$(1).txt ] || status=1; \
	echo "$$(tail -n 1 $(2)/phase_$(1).log), $$(( $$(date +%s) - start )) s";
endef

.PHONY: slice-clock-phase-inputs slice-clock-phase slice-clock-phase-bad

# The top is laid out on the partition's views, so a partition rebuilt after the top leaves a pair
# whose pins and latencies need not agree, and is refused.
slice-clock-phase-inputs:
	test $(TOP_OUT)/6_final.v -nt $(PORT_RESULTS)/6_final.v || \
	  { echo "slice-clock-phase-inputs: the partition's layout is newer than the top's, rebuild the top first"; exit 1; }
	rm -rf $(PHASE_IN)
	mkdir -p $(PHASE_IN)/port $(PHASE_IN)/top
	cp $(PORT_RESULTS)/6_final.v $(PORT_RESULTS)/6_final.spef $(PHASE_IN)/port/
	cp $(TOP_OUT)/6_final.v $(TOP_OUT)/6_final.spef $(PHASE_IN)/top/
	cd $(PHASE_IN) && sha256sum port/* top/* > inputs.sha256

slice-clock-phase: slice-clock-phase-inputs
	status=0; \
	$(foreach corner,$(PHASE_CORNERS),$(call phase_session,$(corner),$(PHASE_DIR))) \
	{ for corner in $(PHASE_CORNERS); do \
	    sed -n "s/^narrowest/$$corner: narrowest/p" $(PHASE_DIR)/phase_$$corner.txt; \
	  done; \
	  echo; for corner in $(PHASE_CORNERS); do tail -n 1 $(PHASE_DIR)/phase_$$corner.log; done; \
	  echo; echo "inputs:"; cat $(PHASE_IN)/inputs.sha256; } > $(PHASE_DIR)/summary.txt; \
	grep narrowest $(PHASE_DIR)/summary.txt; \
	exit $$status

# the session on bad inputs, each of which must fail it on its own fault: the partition's
# parasitics missing or cut after the first net, and one buffer or inverter of P1's slice tree
# with its falling output 40 ps slower
PHASE_BAD := $(PHASE_DIR)/bad
PHASE_BAD_CASES := missing_spef one_net_spef slow_fall
phase_bad_missing_spef := PHASE_PORT_SPEF=$(PHASE_BAD)/none.spef
phase_bad_one_net_spef := PHASE_PORT_SPEF=$(PHASE_BAD)/one_net.spef
phase_bad_slow_fall := PHASE_EDIT=$(CURDIR)/tests/cases/slice_clock_phase_slow_fall.tcl
phase_fault_missing_spef := FAIL missing or empty input
phase_fault_one_net_spef := FAIL .* have no parasitics
phase_fault_slow_fall := FAIL SS, .* below 300.0 ps

slice-clock-phase-bad: slice-clock-phase-inputs
	rm -rf $(PHASE_BAD)
	mkdir -p $(addprefix $(PHASE_BAD)/,$(PHASE_BAD_CASES))
	sed '/^\*END/q' $(PHASE_IN)/port/6_final.spef > $(PHASE_BAD)/one_net.spef
	status=0; \
	$(foreach case,$(PHASE_BAD_CASES),\
	  case_status=0; \
	  $(call phase_session,SS,$(PHASE_BAD)/$(case),$(phase_bad_$(case))) \
	  if [ $$status -eq 0 ]; then \
	    echo "$(case): passed, but must fail"; case_status=1; \
	  elif ! grep -q 'slice_clock_phase: $(phase_fault_$(case))' $(PHASE_BAD)/$(case)/phase_SS.log; then \
	    echo "$(case): failed, but not on its fault"; case_status=1; \
	  elif [ $(case) = slow_fall ] && awk '$$1 ~ /^p[0-3]l[0-3]$$/ && $$4 ~ /^[0-9]+$$/ && $$5 > 0 && !($$1 == "p1l1" && $$3 == "partition")' \
	      $(PHASE_BAD)/$(case)/phase_SS.txt | grep -q .; then \
	    echo "$(case): failed, but not on P1's slice tree behind rx_l1_clk alone"; case_status=1; \
	  else \
	    echo "$(case): failed as it must"; \
	  fi; \
	  status=0; bad=$$(( $${bad:-0} + case_status ));) \
	exit $${bad:-0}
