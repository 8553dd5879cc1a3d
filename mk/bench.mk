# ---------------------------------------------------------------------------
# Top-level testbench in Verilator: make bench

BUILD_DIR ?= build
BENCH_DIR := $(BUILD_DIR)/bench
BENCH_DESIGN := designs/eru_top.json
BENCH_THREADS ?= 3
BENCH_MODELS := sim/fakeregfile_128x64.sv

# Sources, runs and clock period come from the design file, as sign-off reads them
bench_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' \
	$(BENCH_DESIGN) "$(1)")
BENCH_RTL := $(call bench_field,' '.join(d['files']))
BENCH_INCLUDE := $(call bench_field,' '.join('-I' + i for i in d['inc'] + d['bench']['inc']))
BENCH_FILES := $(call bench_field,' '.join(d['bench']['files']))
BENCH_PERIOD := $(call bench_field,d['clocks'][0]['period_ns'])
BENCH_TOP := $(call bench_field,d['bench']['top'])

BENCH_BINARY := $(BENCH_DIR)/obj/$(BENCH_TOP)

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(wildcard tb/*.svh) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j $(BENCH_THREADS) --top-module $(BENCH_TOP) $(BENCH_INCLUDE) \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
		> $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# Every run goes, and the target fails if any run did not pass
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/runs
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(BENCH_DESIGN) \
	| { failed=0; total=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	    log=$(BENCH_DIR)/runs/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    total=$$(echo "$$total + $$seconds" | bc); \
	    last=$$(grep -E '^(BENCH (PASS|FAIL)|%Error)' $$log | tail -1); \
	    printf '%-24s %6.2f s  %s\n' "$$name" "$$seconds" "$${last:-no verdict}"; \
	    grep '^FIGURE' $$log | grep -v '^FIGURE cycles' | sed 's/^/    /'; \
	    [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  done; \
	  printf 'all runs %.2f s, %d failed\n' "$$total" "$$failed"; \
	  [ $$failed -eq 0 ]; }
