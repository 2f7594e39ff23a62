# Simulation

.PHONY: bench bench-misses-case bench-monitor-bad-cases bench-slow-core bench-slow-core-bad-case bench-slow-core-top bench-slow-core-top-bad-case bench-handovers bench-handover-aligned bench-header-reserve bench-own

# Threads per engine: THREADS=N builds the design and the bench at N, in folders of their own
THREADS ?=
export THREADS
BENCH_SUFFIX := $(if $(THREADS),_threads$(THREADS))
BENCH_THREAD_COUNT := $(or $(THREADS),$(shell sed -n 's/^`define TMU_THREADS \([0-9]*\).*/\1/p' rtl/tmu_threads.vh))

bench:
	tools/run_bench.sh

# Each monitor, and the header reserve case, must fail on a run that sets an impossible bound
MONITOR_CASES := monitor_append_phase monitor_release_crossing monitor_handover monitor_header_reserve header_reserve_small_burst
MONITOR_BAD := build/bench_bad$(BENCH_SUFFIX)

bench-monitor-bad-cases:
	@rm -rf $(MONITOR_BAD)
	@mkdir -p $(MONITOR_BAD)
	@failed=0; \
	for case in $(MONITOR_CASES); do \
	  expect=$$(cat tests/cases/$$case.expect); \
	  echo "bench monitor on a bad case: tests/cases/$$case.args (must fail with: $$expect)"; \
	  if BENCH_OUT=$(MONITOR_BAD)/$$case tools/run_bench.sh "$$(cat tests/cases/$$case.args)" > $(MONITOR_BAD)/$$case.log 2>&1; then \
	    tail -n 5 $(MONITOR_BAD)/$$case.log; echo "  passed a bad case"; failed=1; \
	  elif grep -h -m1 "$$expect" $(MONITOR_BAD)/$$case/test_*.log; then \
	    echo "  failed as expected"; \
	  else \
	    tail -n 5 $(MONITOR_BAD)/$$case.log; echo "  failed, but not with the expected message"; failed=1; \
	  fi; \
	done; \
	echo "bench monitor bound on a bad case: a wait buffer without its reserve (must fail with: no header reserve)"; \
	mkdir -p $(MONITOR_BAD)/no_reserve_rtl; \
	sed 's/localparam integer RESERVE = /localparam integer HEADER_SLOTS = /' rtl/tmu_wait_buffer.v > $(MONITOR_BAD)/no_reserve_rtl/tmu_wait_buffer.v; \
	if BENCH_RTL_FROM=$(MONITOR_BAD)/no_reserve_rtl BENCH_OUT=$(MONITOR_BAD)/no_reserve tools/run_bench.sh > $(MONITOR_BAD)/no_reserve.log 2>&1; then \
	  tail -n 5 $(MONITOR_BAD)/no_reserve.log; echo "  passed a bad case"; failed=1; \
	elif grep -h -m1 "no header reserve" $(MONITOR_BAD)/no_reserve.log; then \
	  echo "  failed as expected"; \
	else \
	  tail -n 5 $(MONITOR_BAD)/no_reserve.log; echo "  failed, but not with the expected message"; failed=1; \
	fi; \
	if [ $$failed -ne 0 ]; then echo "bench monitor bad cases: FAIL"; exit 1; fi; \
	echo "bench monitor bad cases: every case failed as expected"

# Slow-core sweep of engine 0's ring accesses, each core clock period at four phases against ring_clk
# The error limit is raised so that a failing sweep still reports every point.
SLOW_CORE_RUN := +test=slow_core +watchdog_ns=4000000 +verilator+error+limit+10000
SLOW_CORE_OUT := build/bench_slow_core$(BENCH_SUFFIX)

bench-slow-core:
	@rm -rf $(SLOW_CORE_OUT)
	@status=0; \
	BENCH_OUT=$(SLOW_CORE_OUT) tools/run_bench.sh "$(SLOW_CORE_RUN)" || status=$$?; \
	grep -h "^slow core: " $(SLOW_CORE_OUT)/test_*.log || status=1; \
	if [ $$status -ne 0 ]; then echo "bench-slow-core: FAIL"; exit 1; fi; \
	echo "bench-slow-core: every access performed with its own word or refused"

# The same sweep on the release 1.0 ring node and register access unit must fail
SLOW_CORE_BAD_OUT := build/bench_slow_core_bad_case$(BENCH_SUFFIX)

bench-slow-core-bad-case:
	@rm -rf $(SLOW_CORE_BAD_OUT)
	@mkdir -p $(SLOW_CORE_BAD_OUT)
	@echo "bench slow-core sweep on a bad case: the RTL of tests/cases/release_1_0_rtl (must fail with every line of tests/cases/slow_core_release_1_0.expect)"
	@if THREADS=6 BENCH_RTL_FROM=tests/cases/release_1_0_rtl BENCH_FOUR_PHASE=1 BENCH_OUT=$(SLOW_CORE_BAD_OUT) tools/run_bench.sh "$(SLOW_CORE_RUN)" > $(SLOW_CORE_BAD_OUT)/run.log 2>&1; then \
	  tail -n 5 $(SLOW_CORE_BAD_OUT)/run.log; echo "  passed a bad case"; exit 1; \
	fi; \
	grep -h "^slow core: " $(SLOW_CORE_BAD_OUT)/test_*.log | grep -v " phase \|wrong answer"; \
	missing=0; \
	while IFS= read -r expect; do \
	  if grep -h -m1 -F "$$expect" $(SLOW_CORE_BAD_OUT)/test_*.log; then :; else echo "  no line with: $$expect"; missing=1; fi; \
	done < tests/cases/slow_core_release_1_0.expect; \
	if [ $$missing -ne 0 ]; then tail -n 5 $(SLOW_CORE_BAD_OUT)/run.log; echo "  failed, but not with the expected messages"; exit 1; fi; \
	echo "  failed as expected"

# The same sweep on the top's register node
SLOW_CORE_TOP_OUT := build/bench_slow_core_top$(BENCH_SUFFIX)

bench-slow-core-top:
	@rm -rf $(SLOW_CORE_TOP_OUT)
	@status=0; \
	BENCH_OUT=$(SLOW_CORE_TOP_OUT) tools/run_bench.sh "$(SLOW_CORE_RUN) +slow_core_node=0" || status=$$?; \
	grep -h "^slow core: " $(SLOW_CORE_TOP_OUT)/test_*.log | grep -v " phase " || status=1; \
	if [ $$status -ne 0 ]; then echo "bench-slow-core-top: FAIL"; exit 1; fi; \
	echo "bench-slow-core-top: every access performed with its own word or refused"

# The top's sweep on release 1.0's register node must fail
SLOW_CORE_TOP_BAD_OUT := build/bench_slow_core_top_bad_case$(BENCH_SUFFIX)

bench-slow-core-top-bad-case:
	@rm -rf $(SLOW_CORE_TOP_BAD_OUT)
	@mkdir -p $(SLOW_CORE_TOP_BAD_OUT)
	@echo "bench slow-core sweep of the top on a bad case: the RTL of tests/cases/release_1_0_rtl (must fail with every line of tests/cases/slow_core_top_release_1_0.expect)"
	@if THREADS=6 BENCH_RTL_FROM=tests/cases/release_1_0_rtl BENCH_FOUR_PHASE=1 BENCH_OUT=$(SLOW_CORE_TOP_BAD_OUT) tools/run_bench.sh "$(SLOW_CORE_RUN) +slow_core_node=0" > $(SLOW_CORE_TOP_BAD_OUT)/run.log 2>&1; then \
	  tail -n 5 $(SLOW_CORE_TOP_BAD_OUT)/run.log; echo "  passed a bad case"; exit 1; \
	fi; \
	grep -h "^slow core: " $(SLOW_CORE_TOP_BAD_OUT)/test_*.log | grep -v " phase \|wrong answer"; \
	missing=0; \
	while IFS= read -r expect; do \
	  if grep -h -m1 -F "$$expect" $(SLOW_CORE_TOP_BAD_OUT)/test_*.log; then :; else echo "  no line with: $$expect"; missing=1; fi; \
	done < tests/cases/slow_core_top_release_1_0.expect; \
	if [ $$missing -ne 0 ]; then tail -n 5 $(SLOW_CORE_TOP_BAD_OUT)/run.log; echo "  failed, but not with the expected messages"; exit 1; fi; \
	echo "  failed as expected"

# Hand-overs on all threads against the 8-cycle limit
# The run goes on past the first failed check, so that its report gives the longest hand-over.
HANDOVER_OUT := build/bench_handovers$(BENCH_SUFFIX)

bench-handovers:
	@rm -rf $(HANDOVER_OUT)
	@status=0; \
	BENCH_OUT=$(HANDOVER_OUT) tools/run_bench.sh "+test=handovers +handover_lists=$$((4 * $(BENCH_THREAD_COUNT))) +verilator+error+limit+100" || status=$$?; \
	grep -h "Assertion failed" $(HANDOVER_OUT)/test_*.log | head -n 4; \
	if [ $$status -ne 0 ]; then echo "bench-handovers: FAIL, see Verification, Monitors"; exit 1; fi; \
	echo "bench-handovers: every hand-over within the limit or a listed miss"

# Walks on all threads that end in one rotation, each with a one-turn request and a header behind it
HANDOVER_ALIGNED_OUT := build/bench_handover_aligned$(BENCH_SUFFIX)

bench-handover-aligned:
	@rm -rf $(HANDOVER_ALIGNED_OUT)
	@status=0; \
	BENCH_OUT=$(HANDOVER_ALIGNED_OUT) tools/run_bench.sh "+test=handover_aligned +verilator+error+limit+1000" || status=$$?; \
	grep -h "Assertion failed" $(HANDOVER_ALIGNED_OUT)/test_*.log | head -n 4; \
	if [ $$status -ne 0 ]; then echo "bench-handover-aligned: FAIL"; exit 1; fi; \
	echo "bench-handover-aligned: every hand-over within the limit or a listed miss"

# A posting burst on one list while every lock entry and engine queue holds a waiting header
HEADER_RESERVE_OUT := build/bench_header_reserve$(BENCH_SUFFIX)

bench-header-reserve:
	@rm -rf $(HEADER_RESERVE_OUT)
	@status=0; \
	BENCH_OUT=$(HEADER_RESERVE_OUT) tools/run_bench.sh "+test=header_reserve +verilator+error+limit+100" || status=$$?; \
	if [ $$status -ne 0 ]; then echo "bench-header-reserve: FAIL"; exit 1; fi; \
	echo "bench-header-reserve: passed or a listed miss"

# A run listed as a miss must fail the runner when it passes
MISSES_CASE_OUT := build/bench_misses_case$(BENCH_SUFFIX)

bench-misses-case:
	@rm -rf $(MISSES_CASE_OUT)
	@mkdir -p $(MISSES_CASE_OUT)
	@echo "listed misses on a bad case: tests/cases/misses_passing.txt lists a run that passes (must fail with: lists it as a miss)"
	@if BENCH_MISSES=tests/cases/misses_passing.txt BENCH_OUT=$(MISSES_CASE_OUT) tools/run_bench.sh "+test=engine_burst" > $(MISSES_CASE_OUT)/run.log 2>&1; then \
	  tail -n 5 $(MISSES_CASE_OUT)/run.log; echo "  passed a bad case"; exit 1; \
	elif grep -h "lists it as a miss" $(MISSES_CASE_OUT)/run.log; then \
	  echo "  failed as expected"; \
	else \
	  tail -n 5 $(MISSES_CASE_OUT)/run.log; echo "  failed, but not with the expected message"; exit 1; \
	fi

# The project's own runs outside sign-off's twelve
bench-own:
	$(MAKE) bench-handovers
	$(MAKE) bench-handover-aligned
	$(MAKE) bench-header-reserve
	$(MAKE) bench-slow-core
	$(MAKE) bench-slow-core-top
