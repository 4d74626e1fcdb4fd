FLOW_HOME ?= /opt/orfs/flow

# lane pin to CDC FIFO write latency, in an own bench around the testbench, every run of it
LATENCY_DIR := build/latency
LATENCY_FAULT := tests/faults/lane_extra_stage.patch
LATENCY_FAULT_RUNS := workload
LATENCY_FAULT_SAYS := receive cycles after the lane pins, limit 6
LATENCY_SIMULATOR ?= poppy sim --threads 4 --timescale 1ns/1ps

.PHONY: lane-latency lane-latency-fault
lane-latency:
	FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(LATENCY_DIR)/bench SIMULATOR="$(LATENCY_SIMULATOR)" sh tb/latency/run.sh

# passes only when the extra stage, patched into a copy of the RTL, fails the check on its limit
lane-latency-fault:
	rm -rf $(LATENCY_DIR)/fault/rtl $(LATENCY_DIR)/fault/models
	mkdir -p $(LATENCY_DIR)/fault
	cp -r rtl models $(LATENCY_DIR)/fault/
	patch -s -p1 -d $(LATENCY_DIR)/fault < $(LATENCY_FAULT)
	FLOW_HOME=$(FLOW_HOME) RTL_DIR=$(LATENCY_DIR)/fault BUILD_DIR=$(LATENCY_DIR)/fault/bench SIMULATOR="$(LATENCY_SIMULATOR)" \
	  sh tb/latency/run.sh $(LATENCY_FAULT_RUNS) > $(LATENCY_DIR)/fault/run.txt 2>&1; \
	status=$$?; \
	grep ' passed, ' $(LATENCY_DIR)/fault/run.txt; \
	if [ $$status -eq 0 ]; then echo "lane-latency-fault: $(LATENCY_FAULT) was not caught"; exit 1; fi; \
	grep -m 1 -F '$(LATENCY_FAULT_SAYS)' $(LATENCY_DIR)/fault/run.txt || \
	  { cat $(LATENCY_DIR)/fault/run.txt; echo "lane-latency-fault: the run failed, but not on the latency limit"; exit 1; }
