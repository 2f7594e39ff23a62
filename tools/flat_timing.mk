# Flat timing rules

FLAT_OUT := build/flat
FLAT_ENGINES := u_engine0 u_engine1 u_engine2 u_engine3
FLAT_INPUTS = PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_NETLIST=$(ENGINE_FINAL)/engine.v TOP_NETLIST=$(TMU_FINAL)/tmu.v \
  ENGINE_SPEF=$(ENGINE_FINAL)/engine.spef TOP_SPEF=$(TMU_FINAL)/tmu.spef
FLAT_TIMING = $(LAYPNR) -threads $(LAYOUT_THREADS) -exit checks/flat_timing.tcl
FLAT_SOURCES = $(ENGINE_FINAL)/engine.v $(ENGINE_FINAL)/engine.spef $(TMU_FINAL)/tmu.v $(TMU_FINAL)/tmu.spef \
  $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) $(TMU_SDC) $(TMU_SHIFT_SDC) checks/flat_timing.tcl checks/engine_budgets.tcl $(FLOW_COMMON) $(BACKEND_COMMON)
FLAT_REPORTS := $(foreach session,func_ss func_ff shift_ss shift_ff,$(foreach report,paths budgets engine_ports,$(FLAT_OUT)/$(session).$(report).rpt))

.PHONY: flat-timing flat-timing-cases flat-budget-case

# Checks read the final netlists and parasitics that are there and start no layout.
# One session for each mode and corner
# flat_session MODE CORNER
define flat_session
	@echo "flat timing: $(1) at $(2)"
	@mkdir -p $(FLAT_OUT)
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) SDC=constraints/tmu_$(1).sdc ENGINE_BUDGETS=constraints/engine_$(1).sdc \
	  ENGINE_INSTANCES="$(FLAT_ENGINES)" LAYOUT_DIR=$(FLAT_OUT) $(FLAT_INPUTS) \
	  $(FLAT_TIMING) > $(FLAT_OUT)/$(1)_$(2).log 2>&1; status=$$?; \
	  grep "^flat \|^FAIL\|^PASS\|^ERROR\|^Error" $(FLAT_OUT)/$(1)_$(2).log; \
	  if [ $$status -ne 0 ]; then echo "flat timing: $(1) at $(2) failed with status $$status, see $(FLAT_OUT)/$(1)_$(2).log"; exit 1; fi
endef

# The check must fail on each bad case, at the check the case names
# flat_bad_case NAME ENGINES SDC EXPECT [ENGINE_BUDGETS]
define flat_bad_case
	@echo "flat timing on a bad case: $(1) (must fail at $$(cat $(4)))"
	@mkdir -p $(FLAT_OUT)/bad_$(1)
	@if FLAT_MODE=func FLAT_CORNER=ss SDC=$(3) ENGINE_BUDGETS=$(or $(5),constraints/engine_func.sdc) \
	  ENGINE_INSTANCES="$(2)" LAYOUT_DIR=$(FLAT_OUT)/bad_$(1) $(FLAT_INPUTS) \
	  $(FLAT_TIMING) > $(FLAT_OUT)/bad_$(1).log 2>&1; then \
	  grep "^flat \|^FAIL\|^PASS" $(FLAT_OUT)/bad_$(1).log; echo "flat timing passed a bad case"; exit 1; \
	elif grep -q "^FAIL $$(cat $(4)):" $(FLAT_OUT)/bad_$(1).log; then \
	  grep "^FAIL" $(FLAT_OUT)/bad_$(1).log; echo "failed as expected"; \
	else \
	  tail -n 20 $(FLAT_OUT)/bad_$(1).log; echo "flat timing failed, but not at $$(cat $(4))"; exit 1; \
	fi
endef

# Budget check on engine budgets tightened below what the top uses
flat-budget-case:
	$(call flat_bad_case,tight_budget,$(FLAT_ENGINES),constraints/tmu_func.sdc,tests/cases/flat_tight_budget.expect,tests/cases/flat_tight_budget.sdc)

flat-timing-cases: flat-budget-case
	$(call flat_bad_case,no_engine_spef,$$(cat tests/cases/flat_no_engine_spef.instances),constraints/tmu_func.sdc,tests/cases/flat_no_engine_spef.expect)
	$(call flat_bad_case,tight_clock,$(FLAT_ENGINES),tests/cases/flat_tight_clock.sdc,tests/cases/flat_tight_clock.expect)

flat-timing: flat-timing-cases
	$(call flat_session,func,ss)
	$(call flat_session,func,ff)
	$(call flat_session,shift,ss)
	$(call flat_session,shift,ff)
	@echo "flat timing: every mode and corner passed"

# Reports for the hand-off, timed again when the content of an input changes
$(FLAT_OUT)/flat_timing.sum: layout-force $(FLAT_SOURCES)
	@mkdir -p $(@D)
	@sha256sum $(FLAT_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLAT_OUT)/flat_timing.passed: $(FLAT_OUT)/flat_timing.sum
	@$(MAKE) --no-print-directory flat-timing
	@cp $< $@

$(FLAT_REPORTS): $(FLAT_OUT)/flat_timing.passed ;
