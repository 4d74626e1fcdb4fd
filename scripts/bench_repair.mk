# the bench of this tree over the partition RTL from before its repair of the rotation change
# and of the group number transfer
BENCH_REPAIR := build/bench_repair
BENCH_REPAIR_SRC := $(BENCH_REPAIR)/src
BENCH_REPAIR_PATCH := tests/cases/bench_repair_base.patch
BENCH_REPAIR_COPIED := $(sort $(shell find rtl models tb designs -type f))
$(eval $(call content_stamp,$(BENCH_REPAIR)/inputs.sha256,$(BENCH_REPAIR_PATCH) $(BENCH_REPAIR_COPIED)))

$(BENCH_REPAIR_SRC)/copied: $(BENCH_REPAIR)/inputs.sha256
	rm -rf $(BENCH_REPAIR_SRC)
	mkdir -p $(BENCH_REPAIR_SRC)
	cp --parents $(BENCH_REPAIR_COPIED) $(BENCH_REPAIR_SRC)/
	patch -d $(BENCH_REPAIR_SRC) -p1 --no-backup-if-mismatch --quiet < $(BENCH_REPAIR_PATCH)
	touch $@

# Each run must fail, and only on the lines its last phase was written to catch. In rotation,
# port 0's renumbered instances must show a lock loss not counted and a data block tagged from
# another lane's calendar, besides the other effects of slices that keep their lock. Its earlier
# move of every port to the next rotation fails too, since the model drops lock at every change
# of r and the slices keep it. In crc_lock, the second match must leave the older group number
# at a gap of 1 to 4 blocks each, and never at the gap of 5.
BENCH_REPAIR_BENCH := $(BENCH_REPAIR)/bench
BENCH_REPAIR_RUNS := rotation crc_lock
BENCH_REPAIR_LOSS := MISMATCH slice [0-3] LOCK_LOSSES after the change of r at [0-9a-f]* reads 00000000, expected 00000001
BENCH_REPAIR_FOREIGN := MISMATCH slice [0-3] delivered [0-9a-f]* from lane [0-3] with client [0-9a-f]* of lane [0-3].s calendar
BENCH_REPAIR_KEPT := MISMATCH slice [0-3] (LOCK_LOSSES|CRC_ERRORS|SLICE_STATUS|txs locked|delivered|kept calendar lock)
BENCH_REPAIR_MOVED := MISMATCH slice [0-9]+ (txs locked 1, calendar lock 0|delivered [0-9a-f]* client [0-9a-f]* with nothing expected)$$
BENCH_REPAIR_OLDER := MISMATCH slice [0-3] SLICE_IDS group [0-9a-f]* with a match

.PHONY: bench-repair-base
bench-repair-base: $(BENCH_REPAIR_SRC)/copied
	@mkdir -p $(BENCH_REPAIR_BENCH)
	@rm -f $(BENCH_REPAIR_BENCH)/obj/Vohp_tb $(foreach run,$(BENCH_REPAIR_RUNS),$(BENCH_REPAIR_BENCH)/$(run).log)
	@BUILD_DIR=$(BENCH_REPAIR_BENCH) sh $(BENCH_REPAIR_SRC)/tb/run_bench.sh $(BENCH_REPAIR_RUNS); \
	bench=$(BENCH_REPAIR_BENCH); \
	if [ ! -x $$bench/obj/Vohp_tb ]; then echo "bench-repair-base: the bench did not build"; exit 1; fi; \
	for run in $(BENCH_REPAIR_RUNS); do \
	  if [ ! -s $$bench/$$run.log ]; then echo "bench-repair-base: $$run did not run"; exit 1; fi; \
	  if ! grep -q '^BENCH FAIL' $$bench/$$run.log; then echo "bench-repair-base: $$run passes on $(BENCH_REPAIR_PATCH)"; exit 1; fi; \
	done; \
	log=$$bench/rotation.log; \
	if ! grep -q -E '$(BENCH_REPAIR_LOSS)' $$log; then \
	  echo "bench-repair-base: rotation fails, but not on an uncounted lock loss"; exit 1; fi; \
	if ! grep -q -E '$(BENCH_REPAIR_FOREIGN)' $$log; then \
	  echo "bench-repair-base: rotation fails, but not on a client of another lane"; exit 1; fi; \
	if grep 'MISMATCH' $$log | grep -v -E '$(BENCH_REPAIR_KEPT)' | grep -v -q -E '$(BENCH_REPAIR_MOVED)'; then \
	  echo "bench-repair-base: rotation fails on other lines too:"; \
	  grep 'MISMATCH' $$log | grep -v -E '$(BENCH_REPAIR_KEPT)' | grep -v -E '$(BENCH_REPAIR_MOVED)' | head -n 4; exit 1; fi; \
	log=$$bench/crc_lock.log; \
	for gap in 1 2 3 4; do \
	  if ! grep -q -E "$(BENCH_REPAIR_OLDER) $$gap blocks after" $$log; then \
	    echo "bench-repair-base: crc_lock reads the last match at a gap of $$gap"; exit 1; fi; \
	done; \
	if grep 'MISMATCH' $$log | grep -v -q -E '$(BENCH_REPAIR_OLDER) [1-4] blocks after'; then \
	  echo "bench-repair-base: crc_lock fails on other lines too:"; \
	  grep 'MISMATCH' $$log | grep -v -E '$(BENCH_REPAIR_OLDER) [1-4] blocks after' | head -n 4; exit 1; fi; \
	grep -h -E '^FIGURE foreign|mismatches in run' $$bench/rotation.log $$bench/crc_lock.log; \
	echo "bench-repair-base: both runs fail on $(BENCH_REPAIR_PATCH) as they must"
