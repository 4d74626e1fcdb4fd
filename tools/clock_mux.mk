LAYPNR ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow

# the slice clock mux simulation on the bench's own cell delays, and on each mux's delays from
# the routed top at SS and FF, early and late
CLOCK_MUX_DIR ?= $(CURDIR)/build/clock_mux
CLOCK_MUX_SIMULATOR ?= poppy sim
CLOCK_MUX_SEEDS ?= 1 2 3
CLOCK_MUX_CORNERS ?= SS FF
CLOCK_MUX_SETS ?= late early
CLOCK_MUX_BAD_CASE := tests/cases/clock_mux_late_enable.txt

.PHONY: clock-mux clock-mux-inputs clock-mux-delays clock-mux-delays-bad clock-mux-polarity-bad \
  clock-mux-layout clock-mux-bad

clock-mux:
	mkdir -p $(CLOCK_MUX_DIR)
	BUILD_DIR=$(CLOCK_MUX_DIR)/rtl SEEDS="$(CLOCK_MUX_SEEDS)" SIMULATOR="$(CLOCK_MUX_SIMULATOR)" \
	  sh tb/clock_mux/run.sh > $(CLOCK_MUX_DIR)/rtl.log 2>&1; status=$$?; \
	  grep -E '^(RESULT|FIGURE|clock mux simulation)' $(CLOCK_MUX_DIR)/rtl.log; exit $$status

# The routed top and the partition's timing views are copied first, since a new layout run may
# replace them while the two corners are timed.
CLOCK_MUX_DB ?= $(TOP_OUT)/6_final.odb
CLOCK_MUX_SPEF ?= $(TOP_OUT)/6_final.spef
CLOCK_MUX_PORT_VIEWS ?= $(PORT_VIEWS)
CLOCK_MUX_IN := $(CLOCK_MUX_DIR)/in

clock-mux-inputs: $(CLOCK_MUX_DB)
	rm -rf $(CLOCK_MUX_IN)
	mkdir -p $(CLOCK_MUX_IN)
	cp $(CLOCK_MUX_DB) $(CLOCK_MUX_IN)/6_final.odb
	cp $(CLOCK_MUX_SPEF) $(CLOCK_MUX_IN)/6_final.spef
	cp $(CLOCK_MUX_PORT_VIEWS)/ohp_port_slow.lib $(CLOCK_MUX_PORT_VIEWS)/ohp_port_fast.lib $(CLOCK_MUX_IN)/
	cd $(CLOCK_MUX_IN) && sha256sum * > inputs.sha256

# kit libraries as the flow reads them, by corner
CLOCK_MUX_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CLOCK_MUX_GROUPS := AO/211120.lib.gz INVBUF/220122.lib.gz OA/211120.lib.gz SIMPLE/211120.lib.gz SEQ/220123.lib
clock_mux_view_SS := slow
clock_mux_view_FF := fast
clock_mux_libraries = $(foreach entry,$(CLOCK_MUX_GROUPS),$(foreach vt,RVT LVT SLVT,\
  $(CLOCK_MUX_KIT)/asap7sc7p5t_$(firstword $(subst /, ,$(entry)))_$(vt)_$(1)_nldm_$(lastword $(subst /, ,$(entry))))) \
  $(CLOCK_MUX_KIT)/fakeram_256x64.lib $(CLOCK_MUX_IN)/ohp_port_$(clock_mux_view_$(1)).lib

# one session for each corner
# A session that wrote no delay or stage file is entered as failed, whatever its exit.
# $(call clock_mux_session,CORNER,OUT,PARASITICS[,EDIT]) writes OUT/delays_CORNER.txt and
# OUT/stages_CORNER.txt
define clock_mux_session
	rm -f $(2)/delays_$(1).txt $(2)/stages_$(1).txt; \
	start=$$(date +%s); \
	CLOCK_MUX_CORNER=$(1) CLOCK_MUX_OUT=$(2)/delays_$(1).txt CLOCK_MUX_STAGES=$(2)/stages_$(1).txt \
	CLOCK_MUX_DB=$(CLOCK_MUX_IN)/6_final.odb CLOCK_MUX_SPEF=$(3) CLOCK_MUX_EDIT=$(4) \
	CLOCK_MUX_LIBRARIES="$(strip $(call clock_mux_libraries,$(1)))" \
	  $(LAYPNR) -threads 4 -no_splash -exit $(CURDIR)/scripts/clock_mux_delays.tcl \
	  > $(2)/delays_$(1).log 2>&1 || status=1; \
	[ -s $(2)/delays_$(1).txt ] && [ -s $(2)/stages_$(1).txt ] || status=1; \
	echo "$$(tail -n 1 $(2)/delays_$(1).log), $$(( $$(date +%s) - start )) s";
endef

clock-mux-delays: clock-mux-inputs
	status=0; \
	$(foreach corner,$(CLOCK_MUX_CORNERS),$(call clock_mux_session,$(corner),$(CLOCK_MUX_DIR),$(CLOCK_MUX_IN)/6_final.spef)) \
	exit $$status

# the session on the top's parasitics cut after the first net, which must fail it
CLOCK_MUX_BAD_SPEF := $(CLOCK_MUX_DIR)/bad_spef

clock-mux-delays-bad: clock-mux-inputs
	rm -rf $(CLOCK_MUX_BAD_SPEF)
	mkdir -p $(CLOCK_MUX_BAD_SPEF)
	sed '/^\*END/q' $(CLOCK_MUX_IN)/6_final.spef > $(CLOCK_MUX_BAD_SPEF)/one_net.spef
	status=0; \
	$(call clock_mux_session,SS,$(CLOCK_MUX_BAD_SPEF),$(CLOCK_MUX_BAD_SPEF)/one_net.spef) \
	if [ $$status -eq 0 ]; then echo "clock-mux-delays-bad: passed, but must fail"; exit 1; fi; \
	grep -q 'FAIL .* have no parasitics' $(CLOCK_MUX_BAD_SPEF)/delays_SS.log || \
	  { echo "clock-mux-delays-bad: failed, but not on the parasitics"; exit 1; }

# the session with one cell behind the OR of p0l0 turned from buffer to inverter or back, which
# must fail it on the slice clock's polarity
CLOCK_MUX_POLARITY_CASE := tests/cases/clock_mux_odd_inversion.tcl
CLOCK_MUX_POLARITY_DIR := $(CLOCK_MUX_DIR)/odd_inversion

clock-mux-polarity-bad: clock-mux-inputs
	rm -rf $(CLOCK_MUX_POLARITY_DIR)
	mkdir -p $(CLOCK_MUX_POLARITY_DIR)
	status=0; \
	$(call clock_mux_session,SS,$(CLOCK_MUX_POLARITY_DIR),$(CLOCK_MUX_IN)/6_final.spef,$(CURDIR)/$(CLOCK_MUX_POLARITY_CASE)) \
	if [ $$status -eq 0 ]; then echo "clock-mux-polarity-bad: passed, but must fail"; exit 1; fi; \
	grep -q 'FAIL .* sees the clock of u_port0_clock_mux0.u_gate_a.u_cell/GCLK inverted' \
	  $(CLOCK_MUX_POLARITY_DIR)/delays_SS.log || \
	  { echo "clock-mux-polarity-bad: failed, but not on the polarity behind p0l0"; exit 1; }

# the bench on each corner's delays, late and early, every run going on past a failure
# $(call clock_mux_layout_run,CORNER,SET)
define clock_mux_layout_run
	start=$$(date +%s); \
	BUILD_DIR=$(CLOCK_MUX_DIR)/$(1)_$(2) SEEDS="$(CLOCK_MUX_SEEDS)" SIMULATOR="$(CLOCK_MUX_SIMULATOR)" \
	DELAYS=$(CLOCK_MUX_DIR)/delays_$(1).txt DELAY_SET=$(2) \
	  sh tb/clock_mux/run.sh > $(CLOCK_MUX_DIR)/$(1)_$(2).log 2>&1 || status=1; \
	grep -h '^FIGURE' $(CLOCK_MUX_DIR)/$(1)_$(2).log >> $(CLOCK_MUX_DIR)/summary.txt; \
	echo "$(1) $(2): $$(tail -n 1 $(CLOCK_MUX_DIR)/$(1)_$(2).log), $$(( $$(date +%s) - start )) s" \
	  | tee -a $(CLOCK_MUX_DIR)/summary.txt;
endef

clock-mux-layout: clock-mux-delays
	rm -f $(CLOCK_MUX_DIR)/summary.txt
	status=0; \
	$(foreach corner,$(CLOCK_MUX_CORNERS),$(foreach set,$(CLOCK_MUX_SETS),$(call clock_mux_layout_run,$(corner),$(set)))) \
	for corner in $(CLOCK_MUX_CORNERS); do \
	  sed -n "s/^narrowest/$$corner: narrowest/p" $(CLOCK_MUX_DIR)/stages_$$corner.txt; \
	done >> $(CLOCK_MUX_DIR)/summary.txt; \
	{ echo; echo "inputs:"; cat $(CLOCK_MUX_IN)/inputs.sha256; } >> $(CLOCK_MUX_DIR)/summary.txt; \
	grep '^FIGURE\|narrowest' $(CLOCK_MUX_DIR)/summary.txt; \
	exit $$status

# the runs/008 top at FF with the enable of one mux reaching its gate after the gate's latch has
# closed twice, which must fail the bench on that mux alone
clock-mux-bad:
	rm -rf $(CLOCK_MUX_DIR)/bad
	mkdir -p $(CLOCK_MUX_DIR)
	BUILD_DIR=$(CLOCK_MUX_DIR)/bad SEEDS=1 SIMULATOR="$(CLOCK_MUX_SIMULATOR)" DELAYS=$(CLOCK_MUX_BAD_CASE) \
	  sh tb/clock_mux/run.sh > $(CLOCK_MUX_DIR)/bad.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "clock-mux-bad: $(CLOCK_MUX_BAD_CASE) passed, but must fail"; exit 1; \
	fi; \
	if ! grep -q '^ERROR at .* p0l0' $(CLOCK_MUX_DIR)/bad.log || grep '^ERROR' $(CLOCK_MUX_DIR)/bad.log | grep -qv ' p0l0'; then \
	  echo "clock-mux-bad: failed, but not on the late enable of p0l0 alone (see $(CLOCK_MUX_DIR)/bad.log)"; exit 1; \
	fi; \
	echo "clock-mux-bad: failed as it must, $$(grep -m 1 '^ERROR' $(CLOCK_MUX_DIR)/bad.log)"; \
	grep -h '^FIGURE\|errors$$' $(CLOCK_MUX_DIR)/bad.log
