OPENROAD_EXE ?= openroad
FLOW_HOME ?= /opt/orfs/flow

# slack of the partition's boundary paths, timed at the top on the partition's views and flat
# through its netlist, one session for each level, mode and corner
# The routed results, views and constraints are copied first, since they can change meanwhile.
VIEW_ACCURACY_DIR := $(CURDIR)/build/viewacc
VIEW_ACCURACY_IN := $(VIEW_ACCURACY_DIR)/in
VIEW_ACCURACY_PORT_RESULTS ?= $(PORT_RESULTS)
VIEW_ACCURACY_TOP_RESULTS ?= $(TOP_OUT)
VIEW_ACCURACY_PORT_VIEWS ?= $(PORT_VIEWS)
VIEW_ACCURACY_GROUPS ?= $(CURDIR)/scripts/view_accuracy_groups.txt
VIEW_ACCURACY_TOP_VIEWS ?= $(TOP_VIEWS)
VIEW_ACCURACY_TOP_GROUPS ?= $(CURDIR)/scripts/view_accuracy_top_groups.txt
VIEW_ACCURACY_TOP_MODES := func_400g func_4x100g scan_shift
VIEW_ACCURACY_MODES ?= func_400g func_4x100g scan_shift
VIEW_ACCURACY_CORNERS ?= slow typical fast
VIEW_ACCURACY_THREADS ?= 4
VIEW_ACCURACY_SOURCE ?= the layouts in build/ohp_port and build/ohp_top

# $(call view_accuracy_session,LEVEL,MODE,CORNER,OUT,other settings): one session, writing
# OUT/LEVEL_MODE_CORNER.pins (.ports for the top's ports) and .log, in the script of level block
# for the top's own views
define view_accuracy_session
	VIEW_ACCURACY_LEVEL=$(1) VIEW_ACCURACY_MODE=$(2) VIEW_ACCURACY_CORNER=$(3) VIEW_ACCURACY_OUT=$(4) \
	VIEW_ACCURACY_GROUPS=$(VIEW_ACCURACY_GROUPS) VIEW_ACCURACY_PORT_VIEWS=$(VIEW_ACCURACY_IN)/views \
	VIEW_ACCURACY_PORT_NETLIST=$(VIEW_ACCURACY_IN)/port/6_final.v VIEW_ACCURACY_PORT_SPEF=$(VIEW_ACCURACY_IN)/port/6_final.spef \
	VIEW_ACCURACY_TOP_NETLIST=$(VIEW_ACCURACY_IN)/top/6_final.v VIEW_ACCURACY_TOP_SPEF=$(VIEW_ACCURACY_IN)/top/6_final.spef \
	VIEW_ACCURACY_FLAT_SDC=$(VIEW_ACCURACY_IN)/constraints/flat_top.sdc VIEW_ACCURACY_CONSTRAINTS=$(VIEW_ACCURACY_IN)/constraints \
	VIEW_ACCURACY_FLAT_REFERENCE=$(VIEW_ACCURACY_IN)/reference/$(2)_$(3).sdc \
	VIEW_ACCURACY_TOP_GROUPS=$(VIEW_ACCURACY_TOP_GROUPS) VIEW_ACCURACY_TOP_VIEWS=$(VIEW_ACCURACY_IN)/topviews \
	FLOW_HOME=$(FLOW_HOME) $(5) \
	  $(OPENROAD_EXE) -threads $(VIEW_ACCURACY_THREADS) -no_splash -exit \
	    $(CURDIR)/scripts/view_accuracy$$([ $(1) = block ] && echo _block).tcl > $(4)/$(1)_$(2)_$(3).log 2>&1
endef

# the top's views against flat timing at the top's ports: the flat session writes the port budgets
# counted from fixed times, which the session on the top's views (level block) then reads
view_accuracy_top_table = python3 scripts/view_accuracy_table.py --sessions $(1) --groups $(2) \
  --levels block flat --extension ports --title "the top's timing views against flat timing, top port paths" \
  --require-modes $(VIEW_ACCURACY_TOP_MODES) --inputs $(VIEW_ACCURACY_IN)/inputs.sha256

.PHONY: view-accuracy-inputs view-accuracy view-accuracy-doc view-accuracy-bad
# The views are built first, so that the table never compares views of an earlier layout.
view-accuracy-inputs: port-views top-views
	rm -rf $(VIEW_ACCURACY_IN)
	mkdir -p $(addprefix $(VIEW_ACCURACY_IN)/,port top views topviews constraints)
	cp $(VIEW_ACCURACY_PORT_RESULTS)/6_final.v $(VIEW_ACCURACY_PORT_RESULTS)/6_final.spef $(VIEW_ACCURACY_IN)/port/
	cp $(VIEW_ACCURACY_TOP_RESULTS)/6_final.v $(VIEW_ACCURACY_TOP_RESULTS)/6_final.spef $(VIEW_ACCURACY_IN)/top/
	cp $(foreach corner,$(VIEW_ACCURACY_CORNERS),$(VIEW_ACCURACY_PORT_VIEWS)/ohp_port_$(corner).lib) \
	  $(VIEW_ACCURACY_PORT_VIEWS)/ohp_port.lef $(VIEW_ACCURACY_IN)/views/
	cp $(foreach mode,$(VIEW_ACCURACY_MODES),$(foreach corner,$(VIEW_ACCURACY_CORNERS),\
	  $(VIEW_ACCURACY_TOP_VIEWS)/ohp_top_$(mode)_$(corner).lib)) $(VIEW_ACCURACY_IN)/topviews/
	cp $(foreach mode,$(VIEW_ACCURACY_MODES),constraints/ohp_top_$(mode).sdc) scripts/flat_top.sdc $(VIEW_ACCURACY_IN)/constraints/
	cd $(VIEW_ACCURACY_IN) && sha256sum port/* top/* views/* topviews/* constraints/* > inputs.sha256

# Every session runs, and the table is written from whatever they left. The table fails on a
# session without results and on a group without a setup or hold path at either level.
view-accuracy: view-accuracy-inputs
	rm -f $(addprefix $(VIEW_ACCURACY_DIR)/,*.pins *.ports *.log budgets_*.sdc block_*.sdc block_*.v)
	status=0; \
	mkdir -p $(VIEW_ACCURACY_IN)/reference; \
	for corner in $(VIEW_ACCURACY_CORNERS); do \
	  for mode in $(VIEW_ACCURACY_MODES); do \
	    $(call flat_reference_session,$${mode},$${corner},$(VIEW_ACCURACY_IN)/reference,\
	      FLAT_PORT_VIEWS=$(VIEW_ACCURACY_IN)/views FLAT_TOP_NETLIST=$(VIEW_ACCURACY_IN)/top/6_final.v \
	      FLAT_TOP_SPEF=$(VIEW_ACCURACY_IN)/top/6_final.spef FLAT_CONSTRAINTS=$(VIEW_ACCURACY_IN)/constraints) || status=1; \
	    tail -n 1 $(VIEW_ACCURACY_IN)/reference/$${mode}_$$corner.log; \
	    for level in views flat block; do \
	      $(call view_accuracy_session,$${level},$${mode},$${corner},$(VIEW_ACCURACY_DIR)) || status=1; \
	      tail -n 1 $(VIEW_ACCURACY_DIR)/$${level}_$${mode}_$$corner.log; \
	    done; \
	  done; \
	done; \
	python3 scripts/view_accuracy_table.py --sessions $(VIEW_ACCURACY_DIR) --groups $(VIEW_ACCURACY_GROUPS) \
	  --modes $(VIEW_ACCURACY_MODES) --corners $(VIEW_ACCURACY_CORNERS) --inputs $(VIEW_ACCURACY_IN)/inputs.sha256 \
	  --source "$(VIEW_ACCURACY_SOURCE)" --out $(VIEW_ACCURACY_DIR)/table.txt || status=1; \
	$(call view_accuracy_top_table,$(VIEW_ACCURACY_DIR),$(VIEW_ACCURACY_TOP_GROUPS)) --modes $(VIEW_ACCURACY_MODES) \
	  --corners $(VIEW_ACCURACY_CORNERS) --source "$(VIEW_ACCURACY_SOURCE)" --out $(VIEW_ACCURACY_DIR)/table_top.txt || status=1; \
	exit $$status

view-accuracy-doc: view-accuracy
	python3 scripts/view_accuracy_rst.py $(VIEW_ACCURACY_DIR)/table.txt $(VIEW_ACCURACY_DIR)/table_top.txt doc/timing_views.rst

# bad inputs, each of which must fail on its own group: a pin pattern that matches nothing, and
# a group whose only pin is held by case analysis, so that no path runs through it
# The table is then written from the first case alone and must fail, and the document must
# refuse that table.
VIEW_ACCURACY_BAD := $(VIEW_ACCURACY_DIR)/bad
VIEW_ACCURACY_BAD_CASES := unmatched untimed
view_accuracy_bad_unmatched := no partition pin matches
view_accuracy_bad_untimed := no setup path

# The top's views: a port pattern that matches nothing, a group whose only port is held by case
# analysis, and a missing view, each in a session on the top's views with the port budgets of
# the last make view-accuracy; then the top's table without scan_shift, which must fail on that
# mode, and the document must refuse that table too.
VIEW_ACCURACY_TOP_BAD_CASES := top_unmatched top_untimed missing_view
view_accuracy_bad_top_unmatched := VIEW_ACCURACY_TOP_GROUPS=$(CURDIR)/tests/cases/view_accuracy_top_unmatched.txt
view_accuracy_bad_top_untimed := VIEW_ACCURACY_TOP_GROUPS=$(CURDIR)/tests/cases/view_accuracy_top_untimed.txt
view_accuracy_bad_missing_view := VIEW_ACCURACY_TOP_VIEWS=$(VIEW_ACCURACY_BAD)/none
view_accuracy_fail_top_unmatched := no top port matches
view_accuracy_fail_top_untimed := no setup path
view_accuracy_fail_missing_view := missing or empty input

view-accuracy-bad: view-accuracy-inputs
	@[ -s $(VIEW_ACCURACY_DIR)/budgets_func_400g_slow.sdc ] && [ -s $(VIEW_ACCURACY_DIR)/table_top.txt ] || \
	  { echo "view-accuracy-bad: no port budgets or top table in $(VIEW_ACCURACY_DIR), run make view-accuracy first"; exit 1; }
	rm -rf $(VIEW_ACCURACY_BAD)
	mkdir -p $(addprefix $(VIEW_ACCURACY_BAD)/,$(VIEW_ACCURACY_BAD_CASES)) $(VIEW_ACCURACY_IN)/reference
	$(call flat_reference_session,func_400g,slow,$(VIEW_ACCURACY_IN)/reference,\
	  FLAT_PORT_VIEWS=$(VIEW_ACCURACY_IN)/views FLAT_TOP_NETLIST=$(VIEW_ACCURACY_IN)/top/6_final.v \
	  FLAT_TOP_SPEF=$(VIEW_ACCURACY_IN)/top/6_final.spef FLAT_CONSTRAINTS=$(VIEW_ACCURACY_IN)/constraints)
	status=0; \
	$(foreach case,$(VIEW_ACCURACY_BAD_CASES),\
	  if $(call view_accuracy_session,views,func_400g,slow,$(VIEW_ACCURACY_BAD)/$(case),\
	       VIEW_ACCURACY_GROUPS=$(CURDIR)/tests/cases/view_accuracy_$(case).txt); then \
	    echo "$(case): passed, but must fail"; status=1; \
	  else \
	    line=$$(grep -h '^view_accuracy: FAIL .*$(view_accuracy_bad_$(case))' $(VIEW_ACCURACY_BAD)/$(case)/views_func_400g_slow.log) && \
	      echo "$(case): $$line" || { echo "$(case): failed, but not on its group"; status=1; }; \
	  fi;) \
	if python3 scripts/view_accuracy_table.py --sessions $(VIEW_ACCURACY_BAD)/unmatched \
	     --groups $(CURDIR)/tests/cases/view_accuracy_unmatched.txt --modes func_400g --corners slow \
	     --inputs $(VIEW_ACCURACY_IN)/inputs.sha256 --source "bad input" --out $(VIEW_ACCURACY_BAD)/table.txt; then \
	  echo "table: passed, but must fail"; status=1; \
	else \
	  echo "table: failed as it must"; \
	fi; \
	if python3 scripts/view_accuracy_rst.py $(VIEW_ACCURACY_BAD)/table.txt $(VIEW_ACCURACY_DIR)/table_top.txt \
	     $(VIEW_ACCURACY_BAD)/timing_views.rst; then \
	  echo "document: written from a failed table"; status=1; \
	fi; \
	$(foreach case,$(VIEW_ACCURACY_TOP_BAD_CASES),\
	  mkdir -p $(VIEW_ACCURACY_BAD)/$(case) && cp $(VIEW_ACCURACY_DIR)/budgets_func_400g_slow.sdc $(VIEW_ACCURACY_BAD)/$(case)/; \
	  if $(call view_accuracy_session,block,func_400g,slow,$(VIEW_ACCURACY_BAD)/$(case),$(view_accuracy_bad_$(case))); then \
	    echo "$(case): passed, but must fail"; status=1; \
	  else \
	    line=$$(grep -h '^view_accuracy: FAIL .*$(view_accuracy_fail_$(case))' $(VIEW_ACCURACY_BAD)/$(case)/block_func_400g_slow.log) && \
	      echo "$(case): $$line" || { echo "$(case): failed, but not on its input"; status=1; }; \
	  fi;) \
	if $(call view_accuracy_top_table,$(VIEW_ACCURACY_DIR),$(VIEW_ACCURACY_TOP_GROUPS)) --modes func_400g func_4x100g \
	     --corners $(VIEW_ACCURACY_CORNERS) --source "bad input" --out $(VIEW_ACCURACY_BAD)/table_top.txt \
	     > $(VIEW_ACCURACY_BAD)/table_top.log; then \
	  echo "missing_mode: passed, but must fail"; status=1; \
	elif line=$$(grep -h 'FAIL mode scan_shift: no compared row' $(VIEW_ACCURACY_BAD)/table_top.txt); then \
	  echo "missing_mode: $$line"; \
	else \
	  echo "missing_mode: failed, but not on the missing mode"; status=1; \
	fi; \
	if python3 scripts/view_accuracy_rst.py $(VIEW_ACCURACY_DIR)/table.txt $(VIEW_ACCURACY_BAD)/table_top.txt \
	     $(VIEW_ACCURACY_BAD)/timing_views_top.rst; then \
	  echo "document: written from a top table without scan_shift"; status=1; \
	fi; \
	exit $$status
