# Every bench test at the design's lclk period, eight seeds each

# At a 0.9 ns lclk against the 1.25 ns mclk every edge offset falls on a 50 ps
# grid, so the bench never finds phases 50 ps clear of the other clocks and keeps
# its last draw. Only the seed moves that draw, so each test runs with several.
BENCH_SEEDS_DIR := $(BUILD)/bench_seeds
BENCH_SEEDS_TESTS := $(patsubst +test=%,%,$(filter +test=%,$(call read_design,design["bench"]["plusargs"])))
BENCH_SEEDS := 1 2 3 4 5 6 7 8
BENCH_SEEDS_RTL := $(RTL_FILES)
BENCH_SEEDS_RUNS = $(foreach test,$(BENCH_SEEDS_TESTS),$(foreach seed,$(BENCH_SEEDS),$(test).$(seed)))

.PHONY: bench-seeds bench-seeds-case

# One run
# Its recipe always ends with the run's row of the summary in the .result file,
# so that one failing run does not stop the others.
BENCH_SEEDS_TIMEOUT := 300
BENCH_SEEDS_ROW := '%-14s %4s  %-7s %6s  %-45s  %s\n'

$(BENCH_SEEDS_DIR)/runs/%.result: override BENCH_SEED = $(subst .,,$(suffix $*))
$(BENCH_SEEDS_DIR)/runs/%.result: override BENCH_SIM = timeout --verbose --kill-after=10 $(BENCH_SEEDS_TIMEOUT) $(BENCH_PINNED_SIM)
$(BENCH_SEEDS_DIR)/runs/%.result: FORCE | $(BUILD)
	@log=$(@:.result=.log); start=$$(date +%s%N); result=fail; \
	if { $(call bench_run,$(@:.result=.log),$(BENCH_SEEDS_RTL),$(basename $*)); } > /dev/null; then result=pass; fi; \
	wall=$$(( ($$(date +%s%N) - start) / 10000000 )); \
	phases=$$(grep -m1 '^BENCH .* phases ' $$log | sed 's/.* phases //' || true); \
	figures=$$(grep '^FIGURE ' $$log | cut -d' ' -f2- | paste -sd ';' - | sed 's/;/; /g' || true); \
	{ printf $(BENCH_SEEDS_ROW) $(basename $*) $(BENCH_SEED) $$result $$((wall / 100)).$$(printf %02d $$((wall % 100))) \
	    "$${phases:-none}" "$${figures:-none}"; \
	  [[ $$result == pass ]] || { \
	    failure=$$(grep -m1 'BENCH FAIL' $$log || grep -m1 '^timeout: sending' $$log || echo "no BENCH PASS at the end: $$(tail -1 $$log)"); \
	    echo "    first failure: $$failure"; }; } > $@

bench-seeds: | $(BUILD)
	@[[ -n "$(BENCH_PERIOD)" ]] || { echo "design.json gives no lclk period"; exit 1; }
	@[[ -n "$(BENCH_SEEDS_TESTS)" ]] || { echo "design.json lists no bench tests"; exit 1; }
	@rm -rf $(BENCH_SEEDS_DIR)/runs $(BENCH_SEEDS_DIR)/summary.txt
	@mkdir -p $(BENCH_SEEDS_DIR)/runs
	@echo "bench-seeds: $(words $(BENCH_SEEDS_RUNS)) runs at lclk $(BENCH_PERIOD) ns, logs in $(BENCH_SEEDS_DIR)/runs"

# Runs, side by side
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(THREADS) $(BENCH_SEEDS_RUNS:%=$(BENCH_SEEDS_DIR)/runs/%.result) \
	  || echo "bench-seeds: some runs left no result"; \
	echo $$(( $$(date +%s) - start )) > $(BENCH_SEEDS_DIR)/runs/seconds

# Summary
	@summary=$(BENCH_SEEDS_DIR)/summary.txt; \
	{ printf $(BENCH_SEEDS_ROW) test seed result wall_s "phases (ns)" figures; \
	  for run in $(BENCH_SEEDS_RUNS); do \
	    if [[ -s $(BENCH_SEEDS_DIR)/runs/$$run.result ]]; then cat $(BENCH_SEEDS_DIR)/runs/$$run.result; \
	    else printf $(BENCH_SEEDS_ROW) $${run%.*} $${run##*.} missing - none none; fi; \
	  done; } > $$summary; \
	passed=$$(grep -cE '^[a-z_0-9]+ +[0-9]+ +pass ' $$summary || true); \
	total="bench-seeds: $$passed of $(words $(BENCH_SEEDS_RUNS)) runs passed in $$(cat $(BENCH_SEEDS_DIR)/runs/seconds) s"; \
	echo "$$total" >> $$summary; \
	grep -vE '^[a-z_0-9]+ +[0-9]+ +pass |^test |^bench-seeds: ' $$summary || true; \
	echo "$$total, summary in $$summary"; \
	[[ $$passed == $(words $(BENCH_SEEDS_RUNS)) ]]

# Failing case
# The Gray write pointer reaches the read side four lclk edges late, which the
# latency test must catch through the same runs and summary.
BENCH_SEEDS_CASE_DIR := $(BENCH_SEEDS_DIR)/case
BENCH_SEEDS_CASE_FILE := rtl/fdm_queue_write.sv
BENCH_SEEDS_CASE_COPY := $(BENCH_SEEDS_CASE_DIR)/$(notdir $(BENCH_SEEDS_CASE_FILE))

bench-seeds-case: | $(BUILD)
	@rm -rf $(BENCH_SEEDS_CASE_DIR) && mkdir -p $(BENCH_SEEDS_CASE_DIR)
	@sed -f $(BENCH_LATENCY_CASE) $(BENCH_SEEDS_CASE_FILE) > $(BENCH_SEEDS_CASE_COPY)
	@! cmp -s $(BENCH_SEEDS_CASE_FILE) $(BENCH_SEEDS_CASE_COPY) \
	  || { echo "$(BENCH_LATENCY_CASE) no longer changes $(BENCH_SEEDS_CASE_FILE)"; exit 1; }
	@if $(MAKE) --no-print-directory bench-seeds BENCH_SEEDS_DIR=$(BENCH_SEEDS_CASE_DIR) BENCH_SEEDS_TESTS=latency \
	    BENCH_SEEDS=1 BENCH_SEEDS_RTL="$(patsubst $(BENCH_SEEDS_CASE_FILE),$(BENCH_SEEDS_CASE_COPY),$(RTL_FILES))" \
	    > $(BENCH_SEEDS_CASE_DIR)/make.log 2>&1; then \
	  echo "bench-seeds passed with $(BENCH_LATENCY_CASE), see $(BENCH_SEEDS_CASE_DIR)/make.log"; exit 1; fi
	@grep -qE '^latency +1 +fail ' $(BENCH_SEEDS_CASE_DIR)/summary.txt \
	  || { echo "no failed latency run in $(BENCH_SEEDS_CASE_DIR)/summary.txt"; exit 1; }
	@grep -m1 'BENCH FAIL at' $(BENCH_SEEDS_CASE_DIR)/runs/latency.1.log | grep -E '$(BENCH_LATENCY_FAILURE)' \
	  || { echo "the latency run did not fail first on the late queue write, see $(BENCH_SEEDS_CASE_DIR)/runs/latency.1.log"; exit 1; }
	@tail -1 $(BENCH_SEEDS_CASE_DIR)/summary.txt
