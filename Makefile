SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES := rtl/ohp_pkg.sv $(filter-out rtl/ohp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODEL_FILES := $(wildcard models/*.v)
KIT_MODELS := $(foreach group,SEQ SIMPLE AO INVBUF,$(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v)))

.PHONY: all lint bench signoff early checks images ci
all: top-out

# synthesis, equivalence and the simulator's runs come from the tools' make include,
# the partition's layout from the place-and-route include and the top's from its own
-include tools/tools.mk
include tools/pnr.mk
include flow/ohp_top/top.mk flow/handoff.mk
include tools/scan_shift.mk tools/reset_x.mk tools/flat.mk tools/clock_mux.mk tools/slice_clock_phase.mk tools/latency.mk
include scripts/ir_sum.mk scripts/view_accuracy.mk scripts/bench_repair.mk
include tools/keepout.mk

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module ohp_top scripts/lint_kit.vlt \
	  $(RTL_FILES) $(MODEL_FILES) $(addprefix -v ,$(KIT_MODELS))

bench:
	sh tb/run_bench.sh

# floorplan and scan targets and the SLVT share on each placed level
.PHONY: port-check top-check
port-check: $(PORT_RESULTS)/$(PORT_PLACED).def
	$(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(PORT_RESULTS)/$(PORT_PLACED).odb CHECK_PENDING=$(CURDIR)/signoff/pending
	python3 scripts/check_slvt.py $<

top-check: $(TOP_RESULTS)/$(TOP_PLACED).def
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(TOP_RESULTS)/$(TOP_PLACED).odb CHECK_PENDING=$(CURDIR)/signoff/pending
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan_top.tcl RUN_LOG_NAME_STEM=check_floorplan_top \
	  CHECK_DB=$(TOP_RESULTS)/$(TOP_PLACED).odb CHECK_PENDING=$(CURDIR)/signoff/pending
	python3 scripts/check_slvt.py $<

# spare cells of each placed level, with the faults that their check must catch
TOP_SPARE_DB = $(TOP_RESULTS)/$(TOP_PLACED).odb
TOP_SPARE_USED =
.PHONY: spare-check
spare-check: $(PORT_RESULTS)/$(PORT_PLACED).odb $(TOP_SPARE_DB)
	$(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/spare_test.tcl RUN_LOG_NAME_STEM=spare_test \
	  SPARE_TEST_DB=$(PORT_RESULTS)/$(PORT_PLACED).odb SPARE_TEST_CHAINS=$(PORT_RESULTS)/scan_chains.txt SPARE_TEST_FAULTS=1
	$(TOP_OUT_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/spare_test.tcl RUN_LOG_NAME_STEM=spare_test \
	  SPARE_TEST_DB=$(TOP_SPARE_DB) SPARE_TEST_CHAINS=$(TOP_OUT)/scan_chains.txt SPARE_TEST_USED=$(TOP_SPARE_USED) \
	  SPARE_TEST_FAULTS=1

checks: port-check top-check spare-check

$(PORT_RESULTS)/$(PORT_PLACED).odb: port-place
$(TOP_RESULTS)/$(TOP_PLACED).odb: top-place

# the routed databases against the flow's own gate: constraints, macros, supplies, routing and
# slack, in the flow's own constraints and in each mode, one session each
# $(call flow_check,FLOW,RESULTS,LEVEL,MODES)
define flow_check
	for mode in flow $(4); do \
	  sdc=$$( [ $$mode = flow ] && echo $(2)/6_final.sdc || echo $(CURDIR)/constraints/$(3)_$$mode.sdc ); \
	  $(1) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_$$mode \
	    CHECK_DB=$(2)/6_final.odb CHECK_SDC=$$sdc CHECK_LEVEL=$(3) CHECK_MODE=$$mode \
	    CHECK_PENDING=$(CURDIR)/signoff/pending || failed=1; \
	done; exit $${failed:-0}
endef

.PHONY: port-flow-check top-flow-check
port-flow-check: port-final
	$(call flow_check,$(PORT_FLOW),$(PORT_RESULTS),ohp_port,$(PORT_MODES) scan_shift)

top-flow-check: top-out
	$(call flow_check,$(TOP_OUT_FLOW),$(TOP_OUT),ohp_top,$(TOP_MODES) scan_shift)

# sign-off's runs, one at a time and each with its own folder, going on past a failure so that
# every check reports: the lock, design, bench, coverage and mutant checks of each level (coverage
# since the RTL freeze), and the early checks on each placed level
.PHONY: bench-check
bench-check:
	status=0; \
	for level in ohp_port ohp_top; do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/$$level.ci || status=1; \
	done; exit $$status

early: $(PORT_RESULTS)/$(PORT_PLACED).def $(TOP_RESULTS)/$(TOP_PLACED).def
	status=0; \
	signoff run signoff/ohp_port.toml --early $(PORT_RESULTS)/$(PORT_PLACED).def -j 4 --out build/signoff/ohp_port.early || status=1; \
	signoff run signoff/ohp_top.toml --early $(TOP_RESULTS)/$(TOP_PLACED).def -j 4 --out build/signoff/ohp_top.early || status=1; \
	exit $$status

# pictures of the placed and routed levels, drawn by OpenROAD from the DEF
IMAGE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(KIT_LEFS) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(PORT_VIEWS)/ohp_port.lef
IMAGE_DEFS = $(foreach stage,3_place 6_final,$(PORT_RESULTS)/$(stage).def $(TOP_RESULTS)/$(stage).def)
images: $(IMAGE_DEFS)
	for def in $^; do \
	  level=$$(basename $$(dirname $$(dirname $$def))); image=build/$$level/$$(basename $$def .def).png; \
	  QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$$def IMAGE_FILE=$$image \
	    openroad -no_init -exit flow/common/image.tcl > $${image%.png}.log 2>&1 || exit 1; \
	done

# overflow maps of the top's global route, as first routed and as handed to the detailed router
# after repair, drawn from the router's congestion reports over the macros of the routed DEF;
# CONGESTION_BEFORE names the top's folder of an earlier build, whose maps go first
CONGESTION_MAP ?= build/ohp_top/congestion.png
CONGESTION_TITLE ?= this build
CONGESTION_BEFORE ?=
CONGESTION_BEFORE_TITLE ?= before
CONGESTION_ARGS ?=
CONGESTION_PANELS = --panel "$(2), first global route" $(1)/reports/asap7/ohp_top/base/congestion.rpt $(3) \
    $(1)/logs/asap7/ohp_top/base/5_1_grt.log \
  --panel "$(2), after repair" $(1)/reports/asap7/ohp_top/base/congestion_post_recover_power.rpt $(3)
.PHONY: top-congestion-map
top-congestion-map: $(TOP_RESULTS)/5_1_grt.def
	python3 scripts/congestion_map.py --out $(CONGESTION_MAP) $(CONGESTION_ARGS) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --lef $(PORT_VIEWS)/ohp_port.lef \
	  $(if $(CONGESTION_BEFORE),$(call CONGESTION_PANELS,$(CONGESTION_BEFORE),$(CONGESTION_BEFORE_TITLE),$(CONGESTION_BEFORE)/results/asap7/ohp_top/base/5_1_grt.def)) \
	  $(call CONGESTION_PANELS,$(TOP_WORK),$(CONGESTION_TITLE),$<)

# every level to GDS with the project's own checks, then sign-off itself, one level at a time,
# and the summed IR drop of both runs, going on past a failure so that every check reports
.PHONY: own-checks
own-checks: checks port-flow-check top-flow-check own-simulations own-timing view-accuracy view-accuracy-bad \
  keepout-place keepout-place-bad clock-checks

# SIGNOFF_ARGS=--release makes it the release run, which takes no row of sign-off's own in signoff/pending
SIGNOFF_ARGS ?=
signoff: port-views top-views top-out
	status=0; \
	$(MAKE) -k own-checks || status=1; \
	signoff run signoff/ohp_port.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/$(TOP_SIGNOFF_NAME).toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) ir-sum || status=1; \
	exit $$status

# the project's own simulations on the routed netlists: scan shift through every chain and the
# four-state run after reset, the shift with discarded captures held at X, each with its bad inputs
.PHONY: own-simulations
own-simulations: top-out
	$(MAKE) scan-shift scan-shift-bad scan-shift-x scan-shift-x-bad reset-x lane-latency lane-latency-fault

# flat timing across the hierarchy on the routed pair with the router's and openroad's reference
# registers, their bad inputs, and the summed IR check's own cases
.PHONY: own-timing
own-timing: top-out
	$(MAKE) flat-timing flat-bad-input flat-timing-openroad flat-openroad-bad-input ir-sum-cases

# the slice clocks on the routed pair: the phase at every register behind the muxes, and the mux
# bench on the layout's delays, each with its bad inputs
.PHONY: clock-phase-checks clock-checks
clock-phase-checks: top-out
	$(MAKE) slice-clock-phase slice-clock-phase-bad

clock-checks: clock-phase-checks
	$(MAKE) clock-mux-layout clock-mux-delays-bad clock-mux-polarity-bad

# the gate of every landing, from a clean build folder
# Three jobs at a time, so that sign-off's checks and the partition's own checks run beside the
# top's layout, each layout at its own pinned thread count.
CI_GATE := port-views top-final top-out own-simulations own-timing checks port-flow-check top-flow-check equivalence equivalence-final early bench-check bench-repair-base clock-phase-checks
.PHONY: ci-gate
ci-gate: $(CI_GATE)

ci:
	$(MAKE) synth
	$(MAKE) -j 3 -k ci-gate

# the README's pictures, scaled down from the routed levels' images
.PHONY: doc-images
doc-images: images
	convert build/ohp_top/6_final.png -resize 480x600 doc/images/ohp_top_routed.png
	convert build/ohp_port/6_final.png -resize 600x310 doc/images/ohp_port_routed.png
