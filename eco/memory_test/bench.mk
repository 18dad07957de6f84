# Memory test bench

ECO_BENCH_BUILD := $(BUILD)/eco-memory-test/bench
ECO_BENCH_THREADS ?= 4

include $(PROJECT_DIR)/tools/memory_gate.mk

.PHONY: eco-bench

# Every run of the patched bench, the frozen runs and the memory test runs,
# beside the frozen bench. Each frozen run must also print the same INFO and
# FIGURE lines on the patched sources, and a run after a memory test the
# figures of the same run without it.
eco-bench: eco-sources
	mkdir -p $(ECO_BENCH_BUILD)
	echo "eco-bench: frozen bench"
	cd $(PROJECT_DIR) && BENCH_BUILD=$(ECO_BENCH_BUILD)/frozen BENCH_THREADS=$(ECO_BENCH_THREADS) tb/run.sh \
	    > $(ECO_BENCH_BUILD)/frozen.log 2>&1 || { cat $(ECO_BENCH_BUILD)/frozen.log; exit 1; }
	tail -n 1 $(ECO_BENCH_BUILD)/frozen.log
	echo "eco-bench: patched bench"
	cd $(ECO_TEST_SRC) && BENCH_BUILD=$(ECO_BENCH_BUILD)/patched BENCH_THREADS=$(ECO_BENCH_THREADS) tb/run.sh \
	    2>&1 | tee $(ECO_BENCH_BUILD)/patched.log
	@status=0; \
	for log in $(ECO_BENCH_BUILD)/frozen/units*/test-*.log; do \
	    run=$${log#$(ECO_BENCH_BUILD)/frozen/}; \
	    grep -E "^(INFO|FIGURE)" $$log > $(ECO_BENCH_BUILD)/frozen.lines; \
	    grep -E "^(INFO|FIGURE)" $(ECO_BENCH_BUILD)/patched/$$run > $(ECO_BENCH_BUILD)/patched.lines 2>/dev/null; \
	    if cmp -s $(ECO_BENCH_BUILD)/frozen.lines $(ECO_BENCH_BUILD)/patched.lines; then \
	        echo "eco-bench: $$run prints the same $$(wc -l < $(ECO_BENCH_BUILD)/frozen.lines) INFO and FIGURE lines"; \
	    else \
	        echo "eco-bench: $$run differs on the patched sources"; \
	        diff $(ECO_BENCH_BUILD)/frozen.lines $(ECO_BENCH_BUILD)/patched.lines | head -10; status=1; \
	    fi; \
	done; \
	for log in $(ECO_BENCH_BUILD)/patched/units2/test-*,memory_first.log; do \
	    plain=$$(echo $$log | sed 's/,memory_first//'); \
	    grep "^FIGURE" $$log > $(ECO_BENCH_BUILD)/first.lines; \
	    grep "^FIGURE" $$plain > $(ECO_BENCH_BUILD)/plain.lines; \
	    if cmp -s $(ECO_BENCH_BUILD)/first.lines $(ECO_BENCH_BUILD)/plain.lines; then \
	        echo "eco-bench: $$(basename $$log) prints the figures of $$(basename $$plain):" $$(cat $(ECO_BENCH_BUILD)/first.lines); \
	    else \
	        echo "eco-bench: $$(basename $$log) figures differ from $$(basename $$plain)"; \
	        diff $(ECO_BENCH_BUILD)/plain.lines $(ECO_BENCH_BUILD)/first.lines; status=1; \
	    fi; \
	done; \
	tail -n 1 $(ECO_BENCH_BUILD)/patched.log | grep -q " 0 failed$$" || status=1; \
	exit $$status
