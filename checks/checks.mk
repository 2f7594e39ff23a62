# Scan, four-state and Vt checks

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
ENGINE_LAYOUT ?= build/engine/layout
TMU_LAYOUT ?= build/tmu/layout
ENGINE_FINAL ?= build/engine/final
TMU_FINAL ?= build/tmu/final
ENGINE_VIEWS_DIR ?= build/engine/views
CHECKS_OUT := build/checks
CHECK_CELLS := $(CHECKS_OUT)/cells.v
SCAN_TOP ?= $(TMU_FINAL)/tmu.v
SCAN_ENGINE ?= $(ENGINE_FINAL)/engine.v
SLVT_LEFS := $(foreach flavour,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

.PHONY: scan-check scan-check-bad-case four-state four-state-bad-case slvt-check slvt-check-bad-case clock-check clock-check-cases clock-check-offset-case excepted-endpoints excepted-endpoints-bad-case

# Cell models of every Vt flavour, derived from the kit's RVT models at run time
$(CHECK_CELLS): checks/cell_models.py $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)
	@mkdir -p $(@D)
	@python3 checks/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $@

# Checks read the netlists that are there and start no synthesis or layout

# Trace, shift and judge every top chain of the placed netlists
scan-check: $(CHECK_CELLS)
	@mkdir -p $(CHECKS_OUT)/scan
	@python3 checks/scan_chains.py trace --top $(SCAN_TOP) --engine $(SCAN_ENGINE) \
	  --out $(CHECKS_OUT)/scan/chains.json --plusargs $(CHECKS_OUT)/scan/plusargs.f
	@tools/scan_sim.sh $(CHECKS_OUT)/scan $(CHECKS_OUT)/scan/plusargs.f $(CHECK_CELLS) $(SCAN_TOP) $(SCAN_ENGINE)
	@python3 checks/scan_chains.py judge --chains $(CHECKS_OUT)/scan/chains.json --log $(CHECKS_OUT)/scan/sim.log

# A copy of the top with one scan input tied off must fail both the trace and the shift
SCAN_BAD := $(CHECKS_OUT)/scan_bad
scan-check-bad-case: $(CHECK_CELLS)
	@echo "scan check on a bad case: tests/cases/scan_tied_off.case (must fail on chain 2 alone)"
	@mkdir -p $(SCAN_BAD)
	@python3 checks/scan_chains.py trace --top $(SCAN_TOP) --engine $(SCAN_ENGINE) \
	  --out $(SCAN_BAD)/intact.json --plusargs $(SCAN_BAD)/plusargs.f > $(SCAN_BAD)/intact.log 2>&1 \
	  || { cat $(SCAN_BAD)/intact.log; echo "scan check: the intact netlist does not trace"; exit 1; }
	@python3 checks/scan_tie_off.py --case tests/cases/scan_tied_off.case --chains $(SCAN_BAD)/intact.json \
	  --netlist $(SCAN_TOP) --out $(SCAN_BAD)/tmu.v
	@if python3 checks/scan_chains.py trace --top $(SCAN_BAD)/tmu.v --engine $(SCAN_ENGINE) \
	  --out $(SCAN_BAD)/chains.json --plusargs $(SCAN_BAD)/unused.f > $(SCAN_BAD)/trace.log 2>&1; then \
	  cat $(SCAN_BAD)/trace.log; echo "scan trace passed a bad case"; exit 1; \
	elif grep -q "FAIL tmu chain 2:" $(SCAN_BAD)/trace.log; then \
	  grep "FAIL" $(SCAN_BAD)/trace.log; echo "trace failed as expected"; \
	else \
	  cat $(SCAN_BAD)/trace.log; echo "scan trace failed, but not on chain 2"; exit 1; \
	fi
	@tools/scan_sim.sh $(SCAN_BAD) $(SCAN_BAD)/plusargs.f $(CHECK_CELLS) $(SCAN_BAD)/tmu.v $(SCAN_ENGINE)
	@if python3 checks/scan_chains.py judge --chains $(SCAN_BAD)/intact.json --log $(SCAN_BAD)/sim.log > $(SCAN_BAD)/judge.log 2>&1; then \
	  cat $(SCAN_BAD)/judge.log; echo "scan shift passed a bad case"; exit 1; \
	elif grep -q "FAIL chain 2 load" $(SCAN_BAD)/judge.log && ! grep -q "FAIL chain [0134]" $(SCAN_BAD)/judge.log; then \
	  grep "FAIL" $(SCAN_BAD)/judge.log; echo "shift failed as expected"; \
	else \
	  cat $(SCAN_BAD)/judge.log; echo "scan shift failed, but not on chain 2 alone"; exit 1; \
	fi

# Testbench runs on the RTL in four states, with no unknown control output after reset
four-state:
	@tools/four_state.sh $(CHECKS_OUT)/four_state$(BENCH_SUFFIX) workload +test=workload
	@tools/four_state.sh $(CHECKS_OUT)/four_state$(BENCH_SUFFIX) core_reset +test=core_reset

# A run in which rst_n is never asserted must fail on unknown outputs
four-state-bad-case:
	@echo "four-state check on a bad case: tests/cases/four_state_no_reset.args (must fail on unknown outputs)"
	@if tools/four_state.sh $(CHECKS_OUT)/four_state no_reset $$(cat tests/cases/four_state_no_reset.args) > $(CHECKS_OUT)/four_state_bad.log 2>&1; then \
	  cat $(CHECKS_OUT)/four_state_bad.log; echo "four-state check passed a bad case"; exit 1; \
	elif grep -q "^FOUR STATE FAIL: [0-9]* unknown values" $(CHECKS_OUT)/four_state_bad.log; then \
	  grep "^four-state: X\|^FOUR STATE FAIL" $(CHECKS_OUT)/four_state_bad.log | head -4; echo "failed as expected"; \
	else \
	  cat $(CHECKS_OUT)/four_state_bad.log; echo "four-state check failed, but not on unknown outputs"; exit 1; \
	fi

# SLVT share of the synthesized and the final netlists of both levels
slvt-check:
	@echo "slvt check: synthesized netlists"
	@python3 checks/slvt_share.py $(SLVT_LEFS) build/engine/synth/engine.v build/tmu/synth/tmu.v
	@echo "slvt check: final netlists"
	@python3 checks/slvt_share.py $(SLVT_LEFS) $(SCAN_ENGINE) $(SCAN_TOP)

# A netlist with 40% SLVT cells must fail
slvt-check-bad-case:
	@echo "slvt check on a bad case: tests/cases/slvt_heavy.v (must fail at 40.0%)"
	@mkdir -p $(CHECKS_OUT)
	@if python3 checks/slvt_share.py $(SLVT_LEFS) tests/cases/slvt_heavy.v > $(CHECKS_OUT)/slvt_bad.log 2>&1; then \
	  cat $(CHECKS_OUT)/slvt_bad.log; echo "slvt check passed a bad case"; exit 1; \
	elif grep -q "FAIL slvt_heavy SLVT share 40.0%" $(CHECKS_OUT)/slvt_bad.log; then \
	  grep "FAIL slvt_heavy" $(CHECKS_OUT)/slvt_bad.log; echo "failed as expected"; \
	else \
	  cat $(CHECKS_OUT)/slvt_bad.log; echo "slvt check failed, but not on the share"; exit 1; \
	fi

# Clock tree of each routed level, one corner a session
CLOCK_OUT := $(CHECKS_OUT)/clock
CLOCK_LIMITS ?= checks/clock_limits.tcl
CLOCK_CHECK = $(OPENROAD) -no_init -no_splash -threads 4 -exit checks/clock_check.tcl
CLOCK_INPUTS_engine = CLOCK_DEF=$(ENGINE_FINAL)/engine.def CLOCK_SPEF=$(ENGINE_FINAL)/engine.spef SDC=constraints/engine_func.sdc
CLOCK_INPUTS_tmu = CLOCK_DEF=$(TMU_FINAL)/tmu.def CLOCK_SPEF=$(TMU_FINAL)/tmu.spef SDC=constraints/tmu_func.sdc ENGINE_VIEWS=$(ENGINE_VIEWS_DIR)

# Run one session, and note a failure so that the other sessions still run
# clock_session LEVEL CORNER
define clock_session
	@echo "clock check: $(1) at $(2)"
	@LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_LIMITS=$(CLOCK_LIMITS) LAYOUT_DIR=$(CLOCK_OUT) PLATFORM_DIR=$(PLATFORM_DIR) $(CLOCK_INPUTS_$(1)) \
	  $(CLOCK_CHECK) > $(CLOCK_OUT)/$(1)_$(2).log 2>&1 || echo "$(1) at $(2)" >> $(CLOCK_OUT)/failed
	@grep "^clock \|^PASS\|^FAIL\|^ERROR" $(CLOCK_OUT)/$(1)_$(2).log || echo "clock check: no result, see $(CLOCK_OUT)/$(1)_$(2).log"
endef

# The top's session reads the engine's mean arrival from the engine's session at the same corner
clock-check: clock-check-cases
	@mkdir -p $(CLOCK_OUT)
	@rm -f $(CLOCK_OUT)/failed $(CLOCK_OUT)/*.results
	$(call clock_session,engine,ss)
	$(call clock_session,engine,ff)
	$(call clock_session,tmu,ss)
	$(call clock_session,tmu,ff)
	$(MAKE) --no-print-directory clock-check-offset-case
	@if [ -e $(CLOCK_OUT)/failed ]; then echo "clock check failed: $$(paste -s -d, $(CLOCK_OUT)/failed)"; exit 1; fi
	@echo "clock check: every level and corner passed"

# A limits file with a tight skew bound must fail on the engine's core clock
clock-check-cases:
	@echo "clock check on a bad case: tests/cases/clock_tight_skew.limits.tcl (must fail at $$(cat tests/cases/clock_tight_skew.expect))"
	@mkdir -p $(CLOCK_OUT)/bad_tight_skew
	@if LEVEL=engine CLOCK_CORNER=ss CLOCK_LIMITS=tests/cases/clock_tight_skew.limits.tcl LAYOUT_DIR=$(CLOCK_OUT)/bad_tight_skew PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CLOCK_INPUTS_engine) $(CLOCK_CHECK) > $(CLOCK_OUT)/bad_tight_skew.log 2>&1; then \
	  grep "^PASS\|^FAIL" $(CLOCK_OUT)/bad_tight_skew.log; echo "clock check passed a bad case"; exit 1; \
	elif grep -q "^FAIL $$(cat tests/cases/clock_tight_skew.expect):" $(CLOCK_OUT)/bad_tight_skew.log; then \
	  grep "^FAIL" $(CLOCK_OUT)/bad_tight_skew.log; echo "failed as expected"; \
	else \
	  tail -n 20 $(CLOCK_OUT)/bad_tight_skew.log; echo "clock check failed, but not at $$(cat tests/cases/clock_tight_skew.expect)"; exit 1; \
	fi

# A limits file with a tight offset bound must fail on the top's port registers
# The top's session reads the engine's figures at SS that clock-check wrote.
clock-check-offset-case:
	@echo "clock check on a bad case: tests/cases/clock_tight_offset.limits.tcl (must fail at $$(cat tests/cases/clock_tight_offset.expect))"
	@mkdir -p $(CLOCK_OUT)/bad_tight_offset
	@cp $(CLOCK_OUT)/engine_ss.results $(CLOCK_OUT)/bad_tight_offset/
	@if LEVEL=tmu CLOCK_CORNER=ss CLOCK_LIMITS=tests/cases/clock_tight_offset.limits.tcl LAYOUT_DIR=$(CLOCK_OUT)/bad_tight_offset PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CLOCK_INPUTS_tmu) $(CLOCK_CHECK) > $(CLOCK_OUT)/bad_tight_offset.log 2>&1; then \
	  grep "^PASS\|^FAIL" $(CLOCK_OUT)/bad_tight_offset.log; echo "clock check passed a bad case"; exit 1; \
	elif grep -q "^FAIL $$(cat tests/cases/clock_tight_offset.expect):" $(CLOCK_OUT)/bad_tight_offset.log; then \
	  grep "^FAIL" $(CLOCK_OUT)/bad_tight_offset.log; echo "failed as expected"; \
	else \
	  tail -n 20 $(CLOCK_OUT)/bad_tight_offset.log; echo "clock check failed, but not at $$(cat tests/cases/clock_tight_offset.expect)"; exit 1; \
	fi

# Excepted endpoints of both routed levels and modes at SS
EXCEPTED_OUT := $(CHECKS_OUT)/excepted
EXCEPTED_CHECK = $(OPENROAD) -no_init -no_splash -threads 4 -exit checks/excepted_endpoints.tcl
EXCEPTED_INPUTS_engine = EXCEPTED_DEF=$(ENGINE_FINAL)/engine.def EXCEPTED_SPEF=$(ENGINE_FINAL)/engine.spef
EXCEPTED_INPUTS_tmu = EXCEPTED_DEF=$(TMU_FINAL)/tmu.def EXCEPTED_SPEF=$(TMU_FINAL)/tmu.spef ENGINE_VIEWS=$(ENGINE_VIEWS_DIR)

# Run one session, and note a failure so that the other sessions still run
# excepted_session LEVEL MODE
define excepted_session
	@echo "excepted endpoints: $(1) $(2)"
	@LEVEL=$(1) MODE=$(2) SDC=constraints/$(1)_$(2).sdc EXCEPTED_DIR=$(EXCEPTED_OUT) LAYOUT_DIR=$(EXCEPTED_OUT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(EXCEPTED_INPUTS_$(1)) $(EXCEPTED_CHECK) > $(EXCEPTED_OUT)/$(1)_$(2).log 2>&1 || echo "$(1) $(2)" >> $(EXCEPTED_OUT)/failed
	@grep "^exception \|^excepted \|^PASS clk_to_clk\|^FAIL\|^ERROR" $(EXCEPTED_OUT)/$(1)_$(2).log || echo "excepted endpoints: no result, see $(EXCEPTED_OUT)/$(1)_$(2).log"
endef

excepted-endpoints: excepted-endpoints-bad-case
	@mkdir -p $(EXCEPTED_OUT)
	@rm -f $(EXCEPTED_OUT)/failed
	$(call excepted_session,engine,func)
	$(call excepted_session,engine,shift)
	$(call excepted_session,tmu,func)
	$(call excepted_session,tmu,shift)
	@if [ -e $(EXCEPTED_OUT)/failed ]; then echo "excepted endpoints failed: $$(paste -s -d, $(EXCEPTED_OUT)/failed)"; exit 1; fi
	@echo "excepted endpoints: no exception of either level reaches a clk-to-clk register path"

# A hold cut written by endpoint alone must fail on the clk paths into those registers
excepted-endpoints-bad-case:
	@echo "excepted endpoints on a bad case: tests/cases/excepted_hold_by_endpoint.sdc (must fail at $$(cat tests/cases/excepted_hold_by_endpoint.expect))"
	@mkdir -p $(EXCEPTED_OUT)/bad_hold_by_endpoint
	@if LEVEL=engine MODE=func SDC=tests/cases/excepted_hold_by_endpoint.sdc EXCEPTED_DIR=$(EXCEPTED_OUT)/bad_hold_by_endpoint \
	  LAYOUT_DIR=$(EXCEPTED_OUT)/bad_hold_by_endpoint PLATFORM_DIR=$(PLATFORM_DIR) $(EXCEPTED_INPUTS_engine) \
	  $(EXCEPTED_CHECK) > $(EXCEPTED_OUT)/bad_hold_by_endpoint.log 2>&1; then \
	  grep "^PASS\|^FAIL" $(EXCEPTED_OUT)/bad_hold_by_endpoint.log; echo "excepted endpoints passed a bad case"; exit 1; \
	elif grep -qF "FAIL $$(cat tests/cases/excepted_hold_by_endpoint.expect):" $(EXCEPTED_OUT)/bad_hold_by_endpoint.log \
	  && grep -q "^FAIL clk_to_clk:" $(EXCEPTED_OUT)/bad_hold_by_endpoint.log; then \
	  grep "^FAIL" $(EXCEPTED_OUT)/bad_hold_by_endpoint.log; echo "failed as expected"; \
	else \
	  tail -n 20 $(EXCEPTED_OUT)/bad_hold_by_endpoint.log; echo "excepted endpoints failed, but not at $$(cat tests/cases/excepted_hold_by_endpoint.expect)"; exit 1; \
	fi

# Hand-off constraints against the project's, port by port, one session for each level, mode, corner and form
HANDOFF_CHECK_OUT := $(CHECKS_OUT)/handoff_sdc
# Run one thread a session, so that make -j 4 keeps to four threads
HANDOFF_CHECK_THREADS ?= 1
HANDOFF_CHECK = $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_CHECK_THREADS) -exit checks/handoff_sdc_check.tcl
HANDOFF_CHECK_INPUTS_engine = CHECK_DEF=$(ENGINE_FINAL)/engine.def CHECK_SPEF=$(ENGINE_FINAL)/engine.spef
HANDOFF_CHECK_INPUTS_tmu = CHECK_DEF=$(TMU_FINAL)/tmu.def CHECK_SPEF=$(TMU_FINAL)/tmu.spef ENGINE_VIEWS=$(ENGINE_VIEWS_DIR)
HANDOFF_CHECK_RUNS := $(foreach level,engine tmu,$(foreach mode,func shift,$(foreach corner,ss tt ff,$(level)_$(mode)_$(corner))))

.PHONY: handoff-sdc-check handoff-sdc-check-cases handoff-check-force

handoff-check-force:

# handoff_check_session LEVEL CORNER FORM SDC TSV
define handoff_check_session
	@mkdir -p $(dir $(5))
	@rm -f $(5)
	@LEVEL=$(1) CHECK_CORNER=$(2) CHECK_FORM=$(3) SDC=$(4) CHECK_OUT=$(5) LAYOUT_DIR=$(dir $(5)) PLATFORM_DIR=$(PLATFORM_DIR) $(HANDOFF_CHECK_INPUTS_$(1)) \
	  $(HANDOFF_CHECK) > $(basename $(5)).log 2>&1 \
	  || { grep "^FAIL" $(basename $(5)).log || tail -n 20 $(basename $(5)).log; echo "handoff sdc check: $(4) at $(2) failed, see $(basename $(5)).log"; exit 1; }
	@grep "^PASS" $(basename $(5)).log
endef

# handoff_check_run LEVEL CELL MODE CORNER
define handoff_check_run
$(HANDOFF_CHECK_OUT)/$(1)_$(3)_$(4).project.tsv: handoff-check-force
	$$(call handoff_check_session,$(1),$(4),project,constraints/$(1)_$(3).sdc,$$@)

$(HANDOFF_CHECK_OUT)/$(1)_$(3)_$(4).handoff.tsv: handoff-check-force $(HANDOFF_DIR)/$(1)/$(2)_$(3)_$(4).sdc
	$$(call handoff_check_session,$(1),$(4),handoff,$(HANDOFF_DIR)/$(1)/$(2)_$(3)_$(4).sdc,$$@)
endef
$(foreach mode,func shift,$(foreach corner,ss tt ff,\
  $(eval $(call handoff_check_run,engine,tmu_engine,$(mode),$(corner)))\
  $(eval $(call handoff_check_run,tmu,tmu,$(mode),$(corner)))))

# Compare every run, and fail when a port differs by more than 1 ps or is missing
handoff-sdc-check: handoff-sdc-check-cases $(foreach run,$(HANDOFF_CHECK_RUNS),$(HANDOFF_CHECK_OUT)/$(run).project.tsv $(HANDOFF_CHECK_OUT)/$(run).handoff.tsv)
	@rm -f $(HANDOFF_CHECK_OUT)/failed
	@for run in $(HANDOFF_CHECK_RUNS); do \
	  python3 checks/handoff_sdc_compare.py --label "$$(echo $$run | tr _ ' ')" \
	    $(HANDOFF_CHECK_OUT)/$$run.project.tsv $(HANDOFF_CHECK_OUT)/$$run.handoff.tsv || echo $$run >> $(HANDOFF_CHECK_OUT)/failed; \
	done
	@if [ -e $(HANDOFF_CHECK_OUT)/failed ]; then echo "handoff sdc check failed: $$(paste -s -d, $(HANDOFF_CHECK_OUT)/failed)"; exit 1; fi
	@echo "handoff sdc check: every port of every level, mode and corner within 1 ps"

# The reader must stop at a source line and at an unknown command, on the line that each expect file names
# handoff_check_read_case NAME
define handoff_check_read_case
	@echo "handoff sdc check on a bad case: tests/cases/$(1).sdc (must fail with $$(cat tests/cases/$(1).expect))"
	@mkdir -p $(HANDOFF_CHECK_OUT)/bad
	@if LEVEL=engine CHECK_CORNER=ss CHECK_FORM=handoff SDC=tests/cases/$(1).sdc CHECK_OUT=$(HANDOFF_CHECK_OUT)/bad/$(1).tsv LAYOUT_DIR=$(HANDOFF_CHECK_OUT)/bad \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(HANDOFF_CHECK_INPUTS_engine) $(HANDOFF_CHECK) > $(HANDOFF_CHECK_OUT)/bad/$(1).log 2>&1; then \
	  grep "^PASS\|^FAIL" $(HANDOFF_CHECK_OUT)/bad/$(1).log; echo "handoff sdc check passed a bad case"; exit 1; \
	elif grep -qxF "FAIL $$(cat tests/cases/$(1).expect)" $(HANDOFF_CHECK_OUT)/bad/$(1).log; then \
	  grep "^FAIL" $(HANDOFF_CHECK_OUT)/bad/$(1).log; echo "failed as expected"; \
	else \
	  tail -n 20 $(HANDOFF_CHECK_OUT)/bad/$(1).log; echo "handoff sdc check failed, but not with $$(cat tests/cases/$(1).expect)"; exit 1; \
	fi
endef

# The comparison must fail on a port moved by 1.5 ps and on a port left out
handoff-sdc-check-cases:
	$(call handoff_check_read_case,handoff_sdc_sourced)
	$(call handoff_check_read_case,handoff_sdc_unknown)
	@echo "handoff sdc check on a bad case: tests/cases/handoff_sdc_moved.tsv (must fail with $$(cat tests/cases/handoff_sdc_moved.expect))"
	@mkdir -p $(HANDOFF_CHECK_OUT)/bad
	@if python3 checks/handoff_sdc_compare.py --label "bad case" tests/cases/handoff_sdc_project.tsv tests/cases/handoff_sdc_moved.tsv \
	  > $(HANDOFF_CHECK_OUT)/bad/handoff_sdc_moved.log 2>&1; then \
	  cat $(HANDOFF_CHECK_OUT)/bad/handoff_sdc_moved.log; echo "handoff sdc comparison passed a bad case"; exit 1; \
	elif grep -qxF "FAIL $$(cat tests/cases/handoff_sdc_moved.expect)" $(HANDOFF_CHECK_OUT)/bad/handoff_sdc_moved.log; then \
	  grep "^  [a-z].* ps with\|is missing\|^FAIL" $(HANDOFF_CHECK_OUT)/bad/handoff_sdc_moved.log; echo "failed as expected"; \
	else \
	  cat $(HANDOFF_CHECK_OUT)/bad/handoff_sdc_moved.log; echo "handoff sdc comparison failed, but not with $$(cat tests/cases/handoff_sdc_moved.expect)"; exit 1; \
	fi
