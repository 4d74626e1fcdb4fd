IR_SUM_TOP ?= build/signoff/$(TOP_SIGNOFF_NAME)
IR_SUM_PORT ?= build/signoff/ohp_port
IR_SUM_CASES := build/ir_sum_cases

# summed static IR drop of the top at each partition's pins and the partition's own drop
.PHONY: ir-sum ir-sum-cases
ir-sum:
	python3 scripts/ir_sum.py --top $(IR_SUM_TOP) --port $(IR_SUM_PORT) --pending signoff/pending

# hand-made runs: pin rows and grid points must pass, and a large drop, a truncated file and a
# partition without a point must fail
# The cases are kept with a .in suffix on their log and DEF files, which are written by hand, and
# take their run folders' names in a copy.
ir-sum-cases:
	rm -rf $(IR_SUM_CASES)
	mkdir -p $(dir $(IR_SUM_CASES))
	cp -r tests/cases/ir_sum $(IR_SUM_CASES)
	find $(IR_SUM_CASES) -name '*.in' -exec sh -c 'mv "$$1" "$${1%.in}"' _ {} \;
	python3 scripts/ir_sum.py --top $(IR_SUM_CASES)/top --port $(IR_SUM_CASES)/port --pending /dev/null
	python3 scripts/ir_sum.py --top $(IR_SUM_CASES)/top_outline --port $(IR_SUM_CASES)/port --pending /dev/null
	for case in top_drop top_truncated top_missing_port; do \
	  if python3 scripts/ir_sum.py --top $(IR_SUM_CASES)/$$case --port $(IR_SUM_CASES)/port --pending /dev/null; then \
	    echo "ir_sum passed the bad input $$case"; exit 1; \
	  fi; \
	done
