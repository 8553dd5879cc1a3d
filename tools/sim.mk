# ---------------------------------------------------------------------------
# Top-level testbench in Poppy, four-state: make bench-poppy
# Needs mk/bench.mk for the sources, runs and clock period.

POPPY ?= poppy
POPPY_THREADS ?= 3
POPPY_SEED ?= 1
POPPY_DIR := $(BENCH_DIR)/poppy

.PHONY: bench-poppy

$(POPPY_DIR)/files.f: $(BENCH_DESIGN) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_INCLUDE) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Registers start unknown, so the bench's checks of unknown control outputs act
bench-poppy: $(POPPY_DIR)/files.f
	@mkdir -p $(POPPY_DIR)/runs
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN) \
	| { failed=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=$(POPPY_DIR)/runs/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(POPPY) sim -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) --seed $(POPPY_SEED) \
	      --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) \
	      $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    printf '%-24s %6.2f s  %s\n' "$$name" "$$seconds" "$${last:-no verdict, exit $$status}"; \
	    grep '^FIGURE' $$log | grep -v '^FIGURE cycles' | sed 's/^/    /'; \
	    [ "$$last" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	  done; \
	  printf 'all runs: %d failed\n' "$$failed"; \
	  [ $$failed -eq 0 ]; }
