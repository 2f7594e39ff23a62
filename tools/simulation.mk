# Simulation

.PHONY: bench bench-monitor-bad-cases bench-slow-core bench-slow-core-bad-case bench-slow-core-top bench-slow-core-top-bad-case bench-handovers

bench:
	tools/run_bench.sh

# Each monitor must fail on a run that sets an impossible bound
MONITOR_CASES := monitor_append_phase monitor_release_crossing monitor_handover
MONITOR_BAD := build/bench_bad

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
	if [ $$failed -ne 0 ]; then echo "bench monitor bad cases: FAIL"; exit 1; fi; \
	echo "bench monitor bad cases: every case failed as expected"

# Slow-core sweep of engine 0's ring accesses, each core clock period at four phases against ring_clk
# The error limit is raised so that a failing sweep still reports every point.
SLOW_CORE_RUN := +test=slow_core +watchdog_ns=4000000 +verilator+error+limit+10000
SLOW_CORE_OUT := build/bench_slow_core

bench-slow-core:
	@rm -rf $(SLOW_CORE_OUT)
	@status=0; \
	BENCH_OUT=$(SLOW_CORE_OUT) tools/run_bench.sh "$(SLOW_CORE_RUN)" || status=$$?; \
	grep -h "^slow core: " $(SLOW_CORE_OUT)/test_*.log || status=1; \
	if [ $$status -ne 0 ]; then echo "bench-slow-core: FAIL"; exit 1; fi; \
	echo "bench-slow-core: every access performed with its own word or refused"

# The same sweep on the release 1.0 ring node and register access unit must fail
SLOW_CORE_BAD_OUT := build/bench_slow_core_bad_case

bench-slow-core-bad-case:
	@rm -rf $(SLOW_CORE_BAD_OUT)
	@mkdir -p $(SLOW_CORE_BAD_OUT)
	@echo "bench slow-core sweep on a bad case: the RTL of eco/start_rtl (must fail with every line of tests/cases/slow_core_release_1_0.expect)"
	@if BENCH_RTL_FROM=eco/start_rtl BENCH_FOUR_PHASE=1 BENCH_OUT=$(SLOW_CORE_BAD_OUT) tools/run_bench.sh "$(SLOW_CORE_RUN)" > $(SLOW_CORE_BAD_OUT)/run.log 2>&1; then \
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
SLOW_CORE_TOP_OUT := build/bench_slow_core_top

bench-slow-core-top:
	@rm -rf $(SLOW_CORE_TOP_OUT)
	@status=0; \
	BENCH_OUT=$(SLOW_CORE_TOP_OUT) tools/run_bench.sh "$(SLOW_CORE_RUN) +slow_core_node=0" || status=$$?; \
	grep -h "^slow core: " $(SLOW_CORE_TOP_OUT)/test_*.log | grep -v " phase " || status=1; \
	if [ $$status -ne 0 ]; then echo "bench-slow-core-top: FAIL"; exit 1; fi; \
	echo "bench-slow-core-top: every access performed with its own word or refused"

# The top's sweep on release 1.0's register node must fail
SLOW_CORE_TOP_BAD_OUT := build/bench_slow_core_top_bad_case

bench-slow-core-top-bad-case:
	@rm -rf $(SLOW_CORE_TOP_BAD_OUT)
	@mkdir -p $(SLOW_CORE_TOP_BAD_OUT)
	@echo "bench slow-core sweep of the top on a bad case: the RTL of eco/start_rtl (must fail with every line of tests/cases/slow_core_top_release_1_0.expect)"
	@if BENCH_RTL_FROM=eco/start_rtl BENCH_FOUR_PHASE=1 BENCH_OUT=$(SLOW_CORE_TOP_BAD_OUT) tools/run_bench.sh "$(SLOW_CORE_RUN) +slow_core_node=0" > $(SLOW_CORE_TOP_BAD_OUT)/run.log 2>&1; then \
	  tail -n 5 $(SLOW_CORE_TOP_BAD_OUT)/run.log; echo "  passed a bad case"; exit 1; \
	fi; \
	grep -h "^slow core: " $(SLOW_CORE_TOP_BAD_OUT)/test_*.log | grep -v " phase \|wrong answer"; \
	missing=0; \
	while IFS= read -r expect; do \
	  if grep -h -m1 -F "$$expect" $(SLOW_CORE_TOP_BAD_OUT)/test_*.log; then :; else echo "  no line with: $$expect"; missing=1; fi; \
	done < tests/cases/slow_core_top_release_1_0.expect; \
	if [ $$missing -ne 0 ]; then tail -n 5 $(SLOW_CORE_TOP_BAD_OUT)/run.log; echo "  failed, but not with the expected messages"; exit 1; fi; \
	echo "  failed as expected"

# Hand-overs on all 24 threads against the 8-cycle limit
# The run goes on past the first failed check, so that its report gives the longest hand-over.
HANDOVER_OUT := build/bench_handovers

bench-handovers:
	@rm -rf $(HANDOVER_OUT)
	@status=0; \
	BENCH_OUT=$(HANDOVER_OUT) tools/run_bench.sh "+test=handovers +handover_lists=24 +verilator+error+limit+100" || status=$$?; \
	grep -h "Assertion failed" $(HANDOVER_OUT)/test_*.log | head -n 4; \
	if [ $$status -ne 0 ]; then echo "bench-handovers: FAIL, see Verification, Monitors"; exit 1; fi; \
	echo "bench-handovers: every hand-over within the limit"
