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

# equivalence of the ECO's netlist to the patched RTL, as for each level's last layout netlist
.PHONY: equivalence-final-eco1
equivalence-final-eco1: $(ECO1_SYNTH)/ohp_top.v top-eco1
	rm -rf $(EQ_FINAL_DIR)/ohp_top_eco1
	mkdir -p $(EQ_FINAL_DIR)/ohp_top_eco1/in
	python3 tools/strip_port.py scan_out < $(TOP_ECO_RESULTS)/6_final.v > $(EQ_FINAL_DIR)/ohp_top_eco1/in/net.v
	cp -r $(SYNTH_DIR)/ohp_top/stages $(EQ_FINAL_DIR)/ohp_top_eco1/in/stages
	gatesyn ref --top ohp_top $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(SYNTH_BOXES_ohp_top)) \
		--remove-port scan_out -o $(EQ_FINAL_DIR)/ohp_top_eco1/in/ref.v --findings $(EQ_FINAL_DIR)/ohp_top_eco1/in/findings.txt \
		$(ECO1_DESIGN_FILES)
	{ tclsh tools/eqcheck_job.tcl designs/ohp_top.json $(EQ_FINAL_DIR)/ohp_top_eco1/in/findings.txt $(SYNTH_LIBS); \
	  echo "constants: {scan_en: 0}"; } > $(EQ_FINAL_DIR)/ohp_top_eco1/job.yaml
	cd $(EQ_FINAL_DIR)/ohp_top_eco1 && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -n 5 eqcheck.log; exit $$status; }

# the simulator of make eco1-bench-shared; empty, the bench's own build runs
ECO1_SIMULATOR ?= poppy sim --threads 4 --timescale 1ns/1ps
