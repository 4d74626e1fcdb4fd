# release 1.2: the patched sources, copied into the build folder with eco/eco1's patches applied
# The committed RTL, bench and descriptions stay those of release 1.1, so that the released top
# is still rebuilt from them. ECO1_BASE holds the patched bench over release 1.1's RTL.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_BASE := $(ECO1)/base
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.sh models/*.v designs/*.json))
$(eval $(call content_stamp,$(ECO1)/inputs.sha256,$(ECO1_PATCHES) $(ECO1_COPIED)))

# $(call eco1_copy,FOLDER,PATCHES)
define eco1_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp --parents $(ECO1_COPIED) $(1)/
	for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
endef

$(ECO1_SRC)/copied: $(ECO1)/inputs.sha256
	$(call eco1_copy,$(ECO1_SRC),$(ECO1_PATCHES))
	touch $@

$(ECO1_BASE)/copied: $(ECO1)/inputs.sha256
	$(call eco1_copy,$(ECO1_BASE),$(filter-out %/rtl.patch,$(ECO1_PATCHES)))
	touch $@

# the patched design's description for sign-off, its files named from the project's root
$(ECO1)/ohp_top.json: $(ECO1_SRC)/copied
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(ECO1_SRC)/designs/ohp_top.json $(ECO1_SRC) $@

.PHONY: eco1-source
eco1-source: $(ECO1_SRC)/copied $(ECO1_BASE)/copied $(ECO1)/ohp_top.json

# every run of the bench on the patched sources
ECO1_BENCH := $(ECO1)/bench

.PHONY: eco1-bench
eco1-bench: $(ECO1_SRC)/copied
	BUILD_DIR=$(ECO1_BENCH) sh $(ECO1_SRC)/tb/run_bench.sh

# mode_change ends with the lock losses and resets of release 1.2's check. On release 1.1's RTL
# it must fail on the check of request and acknowledge against locked, and the target fails on a
# pass, on a failed build or on other mismatches only.
# ECO1_CATCH=build/eco1/src runs it on the patched RTL, where the target must fail.
ECO1_CATCH := $(ECO1_BASE)
ECO1_CATCH_BENCH = $(ECO1)/bench_$(notdir $(ECO1_CATCH))
ECO1_CATCH_RUN := mode_change

.PHONY: eco1-bench-base
eco1-bench-base: $(ECO1_CATCH)/copied
	@mkdir -p $(ECO1_CATCH_BENCH)
	@rm -f $(ECO1_CATCH_BENCH)/$(ECO1_CATCH_RUN).log
	@BUILD_DIR=$(ECO1_CATCH_BENCH) sh $(ECO1_CATCH)/tb/run_bench.sh $(ECO1_CATCH_RUN); \
	log=$(ECO1_CATCH_BENCH)/$(ECO1_CATCH_RUN).log; \
	if [ ! -s $$log ]; then echo "eco1-bench-base: $(ECO1_CATCH_RUN) did not run on $(ECO1_CATCH)"; exit 1; fi; \
	if ! grep -q '^BENCH FAIL' $$log; then echo "eco1-bench-base: $(ECO1_CATCH_RUN) passes on $(ECO1_CATCH)"; exit 1; fi; \
	if ! grep -q 'MISMATCH slice [0-9]* txs request . acknowledge . while txs locked 0' $$log; then \
	  echo "eco1-bench-base: $(ECO1_CATCH_RUN) fails on $(ECO1_CATCH) but not on request and acknowledge"; exit 1; fi; \
	echo "eco1-bench-base: $(ECO1_CATCH_RUN) fails on $(ECO1_CATCH) as it must"

# The group run reads arm in SLICE_STATUS after every lock loss of a group member, where release
# 1.2 must leave the group alignment's request as in release 1.1. It must pass on the patched RTL,
# and fail on that read with the case's gate in front of the group alignment. A run that ends
# without its verdict, on its watchdog or after ECO1_SHARED_LIMIT seconds fails the target.
ECO1_SHARED := $(ECO1)/shared
ECO1_SHARED_CASE := tests/cases/eco1_group_request_gated.patch
ECO1_SHARED_RUN := group
ECO1_SHARED_SAYS := SLICE_STATUS arm 1 after a lock loss, expected 0
ECO1_SHARED_LIMIT := 1800

.PHONY: eco1-bench-shared
eco1-bench-shared: $(ECO1_SRC)/copied $(ECO1_SHARED_CASE)
	$(call eco1_copy,$(ECO1_SHARED)/src,$(ECO1_PATCHES) $(ECO1_SHARED_CASE))
	@mkdir -p $(ECO1_SHARED)/good $(ECO1_SHARED)/bad
	@rm -f $(ECO1_SHARED)/good/$(ECO1_SHARED_RUN).log $(ECO1_SHARED)/bad/$(ECO1_SHARED_RUN).log
	@BUILD_DIR=$(ECO1_SHARED)/good SIMULATOR="$(ECO1_SIMULATOR)" timeout $(ECO1_SHARED_LIMIT) \
	  sh $(ECO1_SRC)/tb/run_bench.sh $(ECO1_SHARED_RUN) || \
	  { echo "eco1-bench-shared: $(ECO1_SHARED_RUN) does not pass on $(ECO1_SRC)"; exit 1; }
	@BUILD_DIR=$(ECO1_SHARED)/bad SIMULATOR="$(ECO1_SIMULATOR)" timeout $(ECO1_SHARED_LIMIT) \
	  sh $(ECO1_SHARED)/src/tb/run_bench.sh $(ECO1_SHARED_RUN); \
	log=$(ECO1_SHARED)/bad/$(ECO1_SHARED_RUN).log; \
	if [ ! -s $$log ] || ! grep -q '^BENCH FAIL' $$log; then \
	  echo "eco1-bench-shared: $(ECO1_SHARED_RUN) did not fail on $(ECO1_SHARED_CASE)"; exit 1; fi; \
	if grep -q 'MISMATCH watchdog' $$log; then \
	  echo "eco1-bench-shared: $(ECO1_SHARED_RUN) ran into its watchdog on $(ECO1_SHARED_CASE)"; exit 1; fi; \
	caught=$$(grep -c -F '$(ECO1_SHARED_SAYS)' $$log); \
	if [ $$caught -eq 0 ]; then \
	  echo "eco1-bench-shared: $(ECO1_SHARED_RUN) fails on $(ECO1_SHARED_CASE), but not on arm"; exit 1; fi; \
	grep -E '^[0-9]+ mismatches in run' $$log; \
	echo "eco1-bench-shared: $(ECO1_SHARED_RUN) fails on $(ECO1_SHARED_CASE) as it must, arm read 1 $$caught times"
