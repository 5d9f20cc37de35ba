# Brick time of scattered cells

SCATTER_ARGS ?= +test=scatter +seed=9
SCATTER_LOG = $(BENCH_DIR)/logs/scatter.log

.PHONY: measure-scatter

# Run the scatter bricks on the top-level bench and print the bench's progress as it goes.
# The run fails on a failing bench and also when it prints no brick time.
measure-scatter: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@echo "measure-scatter: $(SCATTER_ARGS), log $(SCATTER_LOG)"
	@start=$$(date +%s.%N); \
	  ./$(BENCH_BINARY) $(SCATTER_ARGS) +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(SCATTER_LOG) \
	    | grep --line-buffered -E '^(\[|FIGURE|run |BENCH)'; \
	  status=$${PIPESTATUS[0]}; \
	  end=$$(date +%s.%N); \
	  awk -v s=$$start -v e=$$end 'BEGIN { printf "measure-scatter: %.1f s wall\n", e - s }'; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(SCATTER_LOG) | tail -n 1)" != "BENCH PASS" ] \
	     || grep -qE 'BENCH FAIL|%Error|Assertion failed|\$$error' $(SCATTER_LOG); then \
	    echo "measure-scatter: FAIL (exit $$status, log $(SCATTER_LOG))"; exit 1; \
	  fi; \
	  if ! grep -q '^FIGURE scatter_brick_cycles [0-9]' $(SCATTER_LOG); then \
	    echo "measure-scatter: FAIL, no scatter_brick_cycles figure (log $(SCATTER_LOG))"; exit 1; \
	  fi; \
	  echo "measure-scatter: PASS"
