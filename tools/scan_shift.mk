# scan shift through every chain of each level's routed netlist
# The routed results are copied first, since a new layout run may replace them meanwhile.
SCAN_SHIFT_DIR := build/scan_shift
SCAN_SHIFT_KIT = $(foreach group,SEQ SIMPLE AO OA INVBUF,$(firstword $(wildcard \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v)))

# the flops and latches of the copied kit models switch 10 ps after the clock, so that no
# capture depends on the order of zero-delay events in the clock trees (0 runs without)
SCAN_CLOCK_TO_Q ?= 10
PORT_CLOCK_PINS := 'rx_l?_clk' core_clk
SCAN_SHIFT_SIM = poppy sim -f files.f --top scan_shift_tb -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4

# $(call scan_shift_bench,DIR,TOP,REFERENCE NETLISTS,CHAIN LIST,CLOCK PINS,more options)
scan_shift_bench = python3 tb/scan_shift/scan_chains.py --top $(2) --reference $(3) --chain-file $(4) \
  --clock $(5) --high scan_mode scan_en '*_rst_n' --kit $(SCAN_SHIFT_KIT) --macro-model models/fakeram_256x64.v \
  --clock-to-q $(SCAN_CLOCK_TO_Q) --bench tb/scan_shift/scan_shift_tb.sv --out $(1) $(6)

# $(call scan_shift_run,DIR)
scan_shift_run = cd $(1) && { start=$$(date +%s); $(SCAN_SHIFT_SIM) > sim.log 2>&1; status=$$?; \
  grep -v '^ *Time:' sim.log; echo "simulation $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status; }

.PHONY: scan-shift scan-shift-port scan-shift-top scan-shift-bad
scan-shift: scan-shift-port scan-shift-top

scan-shift-port:
	rm -rf $(SCAN_SHIFT_DIR)/port
	mkdir -p $(SCAN_SHIFT_DIR)/port/in
	cp $(PORT_RESULTS)/6_final.v $(PORT_RESULTS)/scan_chains.txt $(SCAN_SHIFT_DIR)/port/in/
	$(call scan_shift_bench,$(SCAN_SHIFT_DIR)/port,ohp_port,$(SCAN_SHIFT_DIR)/port/in/6_final.v,\
	  $(SCAN_SHIFT_DIR)/port/in/scan_chains.txt,$(PORT_CLOCK_PINS)) > $(SCAN_SHIFT_DIR)/port/trace.log \
	  || { cat $(SCAN_SHIFT_DIR)/port/trace.log; exit 1; }
	tail -n 1 $(SCAN_SHIFT_DIR)/port/trace.log
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)/port)

scan-shift-top:
	rm -rf $(SCAN_SHIFT_DIR)/top
	mkdir -p $(SCAN_SHIFT_DIR)/top/in/port $(SCAN_SHIFT_DIR)/top/in/top
	cp $(PORT_RESULTS)/6_final.v $(PORT_RESULTS)/scan_chains.txt $(SCAN_SHIFT_DIR)/top/in/port/
	cp $(TOP_OUT)/6_final.v $(TOP_OUT)/scan_chains.txt $(SCAN_SHIFT_DIR)/top/in/top/
	$(call scan_shift_bench,$(SCAN_SHIFT_DIR)/top,ohp_top,\
	  $(SCAN_SHIFT_DIR)/top/in/top/6_final.v $(SCAN_SHIFT_DIR)/top/in/port/6_final.v,\
	  $(SCAN_SHIFT_DIR)/top/in/top/scan_chains.txt,scan_clk,\
	  --inner-chain-file $(SCAN_SHIFT_DIR)/top/in/port/scan_chains.txt) > $(SCAN_SHIFT_DIR)/top/trace.log \
	  || { cat $(SCAN_SHIFT_DIR)/top/trace.log; exit 1; }
	tail -n 1 $(SCAN_SHIFT_DIR)/top/trace.log
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)/top)

# one link of a partition chain opened, or bridged past one flop, in a copy of its netlist: the trace
# must refuse each copy, and the simulation, expecting the intact chains, must fail on it
SCAN_BAD_DIR := $(SCAN_SHIFT_DIR)/bad
define scan_shift_bad_case
.PHONY: scan-shift-bad-$(1)
scan-shift-bad-$(1):
	rm -rf $$(SCAN_BAD_DIR)/$(1)
	mkdir -p $$(SCAN_BAD_DIR)/$(1)/in
	cp $$(PORT_RESULTS)/6_final.v $$(PORT_RESULTS)/scan_chains.txt $$(SCAN_BAD_DIR)/$(1)/in/
	python3 tests/cases/break_scan_link.py --mode $(1) $$(SCAN_BAD_DIR)/$(1)/in/6_final.v \
	  $$(SCAN_BAD_DIR)/$(1)/in/scan_chains.txt $$(SCAN_BAD_DIR)/$(1)/broken.v
	if $$(call scan_shift_bench,$$(SCAN_BAD_DIR)/$(1)/trace,ohp_port,$$(SCAN_BAD_DIR)/$(1)/broken.v,\
	  $$(SCAN_BAD_DIR)/$(1)/in/scan_chains.txt,$$(PORT_CLOCK_PINS)) > $$(SCAN_BAD_DIR)/$(1)/trace.log; then \
	  echo "scan-shift-bad-$(1): FAIL, the trace took the broken netlist"; exit 1; fi
	grep 'TRACE FAIL' $$(SCAN_BAD_DIR)/$(1)/trace.log
	$$(call scan_shift_bench,$$(SCAN_BAD_DIR)/$(1)/sim,ohp_port,$$(SCAN_BAD_DIR)/$(1)/in/6_final.v,\
	  $$(SCAN_BAD_DIR)/$(1)/in/scan_chains.txt,$$(PORT_CLOCK_PINS),--netlist $$(SCAN_BAD_DIR)/$(1)/broken.v) > $$(SCAN_BAD_DIR)/$(1)/bench.log \
	  || { cat $$(SCAN_BAD_DIR)/$(1)/bench.log; exit 1; }
	if ( $$(call scan_shift_run,$$(SCAN_BAD_DIR)/$(1)/sim) ); then \
	  echo "scan-shift-bad-$(1): FAIL, the simulation passed the broken netlist"; exit 1; fi
	grep -q 'compared: FAIL' $$(SCAN_BAD_DIR)/$(1)/sim/sim.log
	@echo "scan-shift-bad-$(1): PASS, the broken chain failed"
endef
$(foreach mode,open skip,$(eval $(call scan_shift_bad_case,$(mode))))

scan-shift-bad: scan-shift-bad-open scan-shift-bad-skip

# In shift a scan flop loads its scan input, so the capture at its data input is discarded, and
# the first stages of the synchronizers, which are not scanned, feed no chain. Read flat, paths into
# both miss hold where a partition's clock pins take the shift clock at different times. This run
# holds the output of every synchronizer first stage and the data input of every scan flop, at both
# levels and inside each partition, at X from time 0, and expects every chain to pass. The flat
# shift timing's hold exception on those pins rests on this run.
SYNC_FIRST_PATTERN := *sync_first*

# $(call scan_shift_x,DIR,PATTERN,more options)
define scan_shift_x
	rm -rf $(1)
	mkdir -p $(1)/in/port $(1)/in/top
	cp $(PORT_RESULTS)/6_final.v $(PORT_RESULTS)/scan_chains.txt $(1)/in/port/
	cp $(TOP_OUT)/6_final.v $(TOP_OUT)/scan_chains.txt $(1)/in/top/
	$(call scan_shift_bench,$(1),ohp_top,$(1)/in/top/6_final.v $(1)/in/port/6_final.v,\
	  $(1)/in/top/scan_chains.txt,scan_clk,--inner-chain-file $(1)/in/port/scan_chains.txt \
	  --force-x '$(2)' --scan-data-x $(3)) > $(1)/trace.log || { cat $(1)/trace.log; exit 1; }
	grep 'held at X' $(1)/trace.log
endef

.PHONY: scan-shift-x scan-shift-x-bad
scan-shift-x:
	$(call scan_shift_x,$(SCAN_SHIFT_DIR)/x,$(SYNC_FIRST_PATTERN))
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)/x)
	grep -q 'scan shift: all [0-9]* chains passed' $(SCAN_SHIFT_DIR)/x/sim.log
	@echo "scan-shift-x: PASS, no synchronizer first stage and no scan flop's data input reaches a chain in shift"

# the bad case holds the scan flops of each slice's fab_client[6] at X as well: the run must fail
scan-shift-x-bad:
	$(call scan_shift_x,$(SCAN_SHIFT_DIR)/x_bad,*u_slice.fab_client?6?*,--force-scan-flops-too)
	if ( $(call scan_shift_run,$(SCAN_SHIFT_DIR)/x_bad) ); then \
	  echo "scan-shift-x-bad: FAIL, the run passed with a chain flop at X"; exit 1; fi
	grep -q 'compared: FAIL' $(SCAN_SHIFT_DIR)/x_bad/sim.log
	@echo "scan-shift-x-bad: PASS, a chain flop held at X failed the run"
