# synthesis of release 1.2's patched top, sign-off's files.synth for the ECO's configuration
ECO1_SYNTH := $(ECO1)/synth/ohp_top
ECO1_DESIGN_FILES = $(addprefix $(ECO1_SRC)/,$(call design_files,ohp_top))

$(ECO1_SYNTH)/ohp_top.v: $(ECO1_SRC)/copied tools/synth.tcl $(SYNTH_SDC_ohp_top)
	@mkdir -p $(@D)
	SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn tools/synth.tcl ohp_top $(@D) $(SYNTH_SDC_ohp_top) "$(SYNTH_BOXES_ohp_top)" \
		$(ECO1_DESIGN_FILES) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-04[012]' $(@D)/synth.log || true

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/ohp_top.v

# equivalence of a netlist of the ECO top to the patched RTL, as for each level's last layout
# netlist, with the patched synthesis' stages as hints
# $(call eco1_equivalence,FOLDER,NETLIST)
define eco1_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	python3 tools/strip_port.py scan_out < $(2) > $(1)/in/net.v
	cp -r $(ECO1_SYNTH)/stages $(1)/in/stages
	gatesyn ref --top ohp_top $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(SYNTH_BOXES_ohp_top)) \
		--remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(ECO1_DESIGN_FILES) > $(1)/ref.log 2>&1 \
		|| { tail -n 20 $(1)/ref.log; exit 1; }
	{ tclsh tools/eqcheck_job.tcl designs/ohp_top.json $(1)/in/findings.txt $(SYNTH_LIBS); \
	  echo "constants: {scan_en: 0}"; } > $(1)/job.yaml
endef

# $(call eco1_run,FOLDER) ends with the checker's exit code
define eco1_run
cd $(1) && { SECONDS=0; eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  echo "$(notdir $(1)): exit $$status after $$SECONDS s"; (exit $$status); }
endef

.PHONY: equivalence-final-eco1 equivalence-final-eco1-bad
equivalence-final-eco1: $(ECO1_SYNTH)/ohp_top.v top-eco1
	$(call eco1_equivalence,$(EQ_FINAL_DIR)/ohp_top_eco1,$(TOP_ECO_RESULTS)/6_final.v)
	$(call eco1_run,$(EQ_FINAL_DIR)/ohp_top_eco1) || { tail -n 5 eqcheck.log; exit 1; }
	tail -n 1 $(EQ_FINAL_DIR)/ohp_top_eco1/eqcheck.log

# Release 1.1's top, which lacks the change, and a copy of the ECO top with one of its NAND2
# gates on the next lane's locked net must each be refuted with a counterexample at the pins
# that differ. Only exit 1 counts: no answer (2), a refused input or a crash fails the target.
ECO1_BAD := $(EQ_FINAL_DIR)/ohp_top_eco1_bad

# $(call eco1_refuted,CASE,PORTS)
define eco1_refuted
( $(call eco1_run,$(ECO1_BAD)/$(1)); status=$$?; \
  if [ $$status -ne 1 ]; then echo "$(1): exit $$status, not refuted"; exit 1; fi; \
  python3 $(CURDIR)/tools/eqcheck_counterexample.py $(ECO1_BAD)/$(1)/report.json "$(2)" )
endef

equivalence-final-eco1-bad: $(ECO1_SYNTH)/ohp_top.v top-eco1
	rm -rf $(ECO1_BAD)
	mkdir -p $(ECO1_BAD)
	python3 tests/cases/eco1_wrong_lane.py $(TOP_ECO_RESULTS)/6_final.v $(ECO1_BAD)/wrong_lane.v > $(ECO1_BAD)/wrong_lane.port
	$(call eco1_equivalence,$(ECO1_BAD)/base,$(TOP_RESULTS)/6_final.v)
	$(call eco1_equivalence,$(ECO1_BAD)/wrong_lane,$(ECO1_BAD)/wrong_lane.v)
	failed=0; \
	$(call eco1_refuted,base,txs_p[0-3]_l[0-3]_(request|acknowledge)) || failed=1; \
	$(call eco1_refuted,wrong_lane,$$(cat $(ECO1_BAD)/wrong_lane.port)) || failed=1; \
	exit $$failed

# the simulator of make eco1-bench-shared; empty, the bench's own build runs
ECO1_SIMULATOR ?= poppy sim --threads 4 --timescale 1ns/1ps
