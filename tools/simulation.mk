# Simulation

.PHONY: bench bench-monitor-bad-cases bench-slow-core bench-handovers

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

# Reads of engine 0 at slow core clocks, a listed miss kept out of CI and sign-off
# The target fails while any read is performed with a wrong word, so the miss stays visible as a failure.
SLOW_CORE_PERIODS ?= 26.3 26.4 30.0
SLOW_CORE_OUT := build/bench_slow_core

bench-slow-core:
	@rm -rf $(SLOW_CORE_OUT)
	@status=0; \
	BENCH_OUT=$(SLOW_CORE_OUT) tools/run_bench.sh \
	  $(foreach period,$(SLOW_CORE_PERIODS),"+test=slow_core +read_period_ns=$(period)") || status=$$?; \
	grep -h "^slow core: " $(SLOW_CORE_OUT)/test_*.log; \
	if [ $$status -ne 0 ]; then echo "bench-slow-core: FAIL, see Verification, Monitors"; exit 1; fi; \
	echo "bench-slow-core: every read performed with the right word or refused"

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
