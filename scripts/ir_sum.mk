IR_SUM_TOP ?= build/signoff/ohp_top
IR_SUM_PORT ?= build/signoff/ohp_port
IR_SUM_CASES := tests/cases/ir_sum

# summed static IR drop of the top at each partition's pins and the partition's own drop
.PHONY: ir-sum ir-sum-cases
ir-sum:
	python3 scripts/ir_sum.py --top $(IR_SUM_TOP) --port $(IR_SUM_PORT) --pending signoff/pending

# hand-made runs: pin rows and grid points must pass, and a large drop, a truncated file and a
# partition without a point must fail
ir-sum-cases:
	python3 scripts/ir_sum.py --top $(IR_SUM_CASES)/top --port $(IR_SUM_CASES)/port --pending /dev/null
	python3 scripts/ir_sum.py --top $(IR_SUM_CASES)/top_outline --port $(IR_SUM_CASES)/port --pending /dev/null
	for case in top_drop top_truncated top_missing_port; do \
	  if python3 scripts/ir_sum.py --top $(IR_SUM_CASES)/$$case --port $(IR_SUM_CASES)/port --pending /dev/null; then \
	    echo "ir_sum passed the bad input $$case"; exit 1; \
	  fi; \
	done
