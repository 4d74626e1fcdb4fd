FLOW_HOME ?= /opt/orfs/flow

# four-state runs from X after reset, on the RTL and on the routed netlists of both levels
RESET_X_DIR := build/reset_x
RESET_X_SIMULATOR := poppy sim --threads 4 --timescale 1ns/1ps
RESET_X_CELL_OPTIONS := -nospecify
RESET_X_TOP_NETLIST = $(or $(TOP_OUT),$(CURDIR)/build/ohp_top/results/asap7/ohp_top/base)/6_final.v
RESET_X_PORT_NETLIST = $(or $(PORT_RESULTS),$(CURDIR)/build/ohp_port/results/asap7/ohp_port/base)/6_final.v

reset_x_run = FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(RESET_X_DIR) SIMULATOR="$(RESET_X_SIMULATOR)" \
  CELL_OPTIONS="$(RESET_X_CELL_OPTIONS)" TOP_NETLIST=$(RESET_X_TOP_NETLIST) \
  PORT_NETLIST=$(RESET_X_PORT_NETLIST) sh tb/reset_x/run.sh $(1)

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-bad

reset-x:
	$(call reset_x_run,rtl netlist bad)

reset-x-rtl:
	$(call reset_x_run,rtl)

reset-x-netlist:
	$(call reset_x_run,netlist)

# passes only when every changed copy is caught
reset-x-bad:
	$(call reset_x_run,bad)
