# Hand-off rules

TMU_VIEWS_DIR ?= build/tmu/views
HANDOFF_DIR ?= build/handoff
HANDOFF_SDC_DIR ?= build/handoff_sdc
TMU_VIEWS := $(TMU_VIEWS_DIR)/tmu.lef $(TMU_VIEWS_DIR)/tmu_ss.lib $(TMU_VIEWS_DIR)/tmu_tt.lib $(TMU_VIEWS_DIR)/tmu_ff.lib

.PHONY: tmu-views handoff handoff-gds-case handoff-sdc

# Top views, from the final database, one corner a session
$(eval $(call stage,tmu,$(TMU_LAYOUT),11_views_ss,flow/tmu/views.tcl,$(TMU_LAYOUT)/10_final.odb $(TMU_SDC) $(TMU_SETTINGS) $(ENGINE_VIEWS) flow/tmu/views.tcl,$(TMU_NETLIST),$(TMU_SDC),CORNER=ss VIEWS_DIR=$(TMU_VIEWS_DIR) ENGINE_VIEWS=$(ENGINE_VIEWS_DIR),done))
$(eval $(call stage,tmu,$(TMU_LAYOUT),11_views_tt,flow/tmu/views.tcl,$(TMU_LAYOUT)/10_final.odb $(TMU_SDC) $(TMU_SETTINGS) $(ENGINE_VIEWS) flow/tmu/views.tcl,$(TMU_NETLIST),$(TMU_SDC),CORNER=tt VIEWS_DIR=$(TMU_VIEWS_DIR) ENGINE_VIEWS=$(ENGINE_VIEWS_DIR),done))
$(eval $(call stage,tmu,$(TMU_LAYOUT),11_views_ff,flow/tmu/views.tcl,$(TMU_LAYOUT)/10_final.odb $(TMU_SDC) $(TMU_SETTINGS) $(ENGINE_VIEWS) flow/tmu/views.tcl,$(TMU_NETLIST),$(TMU_SDC),CORNER=ff VIEWS_DIR=$(TMU_VIEWS_DIR) ENGINE_VIEWS=$(ENGINE_VIEWS_DIR),done))

$(TMU_VIEWS_DIR)/tmu.lef $(TMU_VIEWS_DIR)/tmu_ss.lib: $(TMU_LAYOUT)/11_views_ss.done ;
$(TMU_VIEWS_DIR)/tmu_tt.lib: $(TMU_LAYOUT)/11_views_tt.done ;
$(TMU_VIEWS_DIR)/tmu_ff.lib: $(TMU_LAYOUT)/11_views_ff.done ;
$(ENGINE_FINAL)/engine.v $(ENGINE_FINAL)/engine.spef: $(ENGINE_LAYOUT)/10_final.odb ;
$(TMU_FINAL)/tmu.v $(TMU_FINAL)/tmu.spef: $(TMU_LAYOUT)/10_final.odb ;

tmu-views: $(TMU_LAYOUT)/11_views_ss.done $(TMU_LAYOUT)/11_views_tt.done $(TMU_LAYOUT)/11_views_ff.done

# Constraints of each mode and corner with the budgets as plain delays, one session each
# Like sign-off, each session picks its reference registers at its own corner alone. The
# sessions run in OpenROAD, as sign-off's do, because the budget procedure has another
# implementation in the layout tool.
# handoff_sdc LEVEL CELL MODE CORNER INPUTS [ENV]
define handoff_sdc
$(HANDOFF_SDC_DIR)/$(1)/$(2)_$(3)_$(4).sum: layout-force $(5) flow/handoff_sdc.tcl
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out layout-force,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_SDC_DIR)/$(1)/$(2)_$(3)_$(4).sdc: $(HANDOFF_SDC_DIR)/$(1)/$(2)_$(3)_$(4).sum
	@echo "handoff: $(2)_$(3)_$(4).sdc from constraints/$(1)_$(3).sdc"
	@LEVEL=$(1) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) SDC=constraints/$(1)_$(3).sdc HANDOFF_DEF=$(word 1,$(5)) HANDOFF_SPEF=$(word 2,$(5)) \
	  HANDOFF_OUT=$$@ LAYOUT_DIR=$$(@D) PLATFORM_DIR=$(PLATFORM_DIR) $(6) $(OPENROAD) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/handoff_sdc.tcl \
	  > $$(basename $$@).log 2>&1 || { tail -n 20 $$(basename $$@).log; echo "handoff: $(2)_$(3)_$(4).sdc failed, see $$(basename $$@).log"; exit 1; }
	@grep "^handoff sdc:" $$(basename $$@).log
endef
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,engine,tmu_engine,$(mode),$(corner),$(ENGINE_FINAL)/engine.def $(ENGINE_FINAL)/engine.spef constraints/engine_$(mode).sdc $(ENGINE_SETTINGS)))\
  $(eval $(call handoff_sdc,tmu,tmu,$(mode),$(corner),$(TMU_FINAL)/tmu.def $(TMU_FINAL)/tmu.spef constraints/tmu_$(mode).sdc $(TMU_SETTINGS) $(ENGINE_VIEWS),ENGINE_VIEWS=$(ENGINE_VIEWS_DIR)))))
HANDOFF_SDC_PAIRS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  engine/tmu_engine_$(mode)_$(corner).sdc:$(HANDOFF_SDC_DIR)/engine/tmu_engine_$(mode)_$(corner).sdc \
  tmu/tmu_$(mode)_$(corner).sdc:$(HANDOFF_SDC_DIR)/tmu/tmu_$(mode)_$(corner).sdc))

# Each hand-off file and the build file it is copied from, named after its cell
HANDOFF_PAIRS := \
  engine/tmu_engine.gds:$(ENGINE_FINAL)/engine.gds \
  engine/tmu_engine.lef:$(ENGINE_VIEWS_DIR)/tmu_engine.lef \
  engine/tmu_engine_ss.lib:$(ENGINE_VIEWS_DIR)/tmu_engine_ss.lib \
  engine/tmu_engine_tt.lib:$(ENGINE_VIEWS_DIR)/tmu_engine_tt.lib \
  engine/tmu_engine_ff.lib:$(ENGINE_VIEWS_DIR)/tmu_engine_ff.lib \
  engine/tmu_engine.v:$(ENGINE_FINAL)/engine.v \
  engine/tmu_engine.spef:$(ENGINE_FINAL)/engine.spef \
  tmu/tmu.gds:$(TMU_FINAL)/tmu.gds \
  tmu/tmu.lef:$(TMU_VIEWS_DIR)/tmu.lef \
  tmu/tmu_ss.lib:$(TMU_VIEWS_DIR)/tmu_ss.lib \
  tmu/tmu_tt.lib:$(TMU_VIEWS_DIR)/tmu_tt.lib \
  tmu/tmu_ff.lib:$(TMU_VIEWS_DIR)/tmu_ff.lib \
  tmu/tmu.v:$(TMU_FINAL)/tmu.v \
  tmu/tmu.spef:$(TMU_FINAL)/tmu.spef \
  $(HANDOFF_SDC_PAIRS) \
  engine/tmu_engine.pins.csv:$(ENGINE_PINS) \
  tmu/tmu.pins.csv:$(TMU_PINS) \
  engine/tmu_engine.spares.csv:flow/engine/spares.csv \
  tmu/tmu.spares.csv:flow/tmu/spares.csv \
  $(foreach report,$(FLAT_REPORTS),flat/$(notdir $(report)):$(report))
HANDOFF_FILES := $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_DIR)/$(word 1,$(subst :, ,$(pair)))) \
  $(HANDOFF_DIR)/engine/tmu_engine.gds.cells $(HANDOFF_DIR)/tmu/tmu.gds.cells

# handoff_copy TARGET SOURCE
define handoff_copy
$(HANDOFF_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	@cp $$< $$@
	@echo "handoff: $(1) from $(2)"
endef
$(foreach pair,$(HANDOFF_PAIRS),$(eval $(call handoff_copy,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# Count the cells of each layout and name every placed cell without shapes
# The kit ships no layout for its memories, so their cells are listed as empty and let pass.
$(HANDOFF_DIR)/engine/tmu_engine.gds.cells: $(HANDOFF_DIR)/engine/tmu_engine.gds checks/gds_cells.py
	@python3 checks/gds_cells.py $< --top tmu_engine --allow-empty '$(ENGINE_EMPTY_CELLS)' > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@ && cat $@

$(HANDOFF_DIR)/tmu/tmu.gds.cells: $(HANDOFF_DIR)/tmu/tmu.gds checks/gds_cells.py
	@python3 checks/gds_cells.py $< --top tmu --allow-empty '$(ENGINE_EMPTY_CELLS)' --require tmu_engine:4 > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@ && cat $@

# The cell check must fail on a top whose engines have no shapes
handoff-gds-case:
	@echo "gds check on a bad case: tests/cases/gds_empty_engine.cif (must fail at $$(cat tests/cases/gds_empty_engine.expect))"
	@mkdir -p $(CHECKS_OUT)
	@if python3 checks/gds_cells.py tests/cases/gds_empty_engine.cif --top tmu --allow-empty '$(ENGINE_EMPTY_CELLS)' --require tmu_engine:4 \
	  > $(CHECKS_OUT)/gds_empty_engine.log; then \
	  cat $(CHECKS_OUT)/gds_empty_engine.log; echo "gds check passed a bad case"; exit 1; \
	elif grep "^gds: FAIL $$(cat tests/cases/gds_empty_engine.expect)" $(CHECKS_OUT)/gds_empty_engine.log; then \
	  echo "failed as expected"; \
	else \
	  cat $(CHECKS_OUT)/gds_empty_engine.log; echo "gds check failed, but not at $$(cat tests/cases/gds_empty_engine.expect)"; exit 1; \
	fi

# List every file with its sum, and check the list at once
# Files that the list no longer names are removed first, such as the SDC copies of earlier hand-offs.
$(HANDOFF_DIR)/manifest.sha256: $(HANDOFF_FILES)
	@find $(HANDOFF_DIR) -type f ! -name 'manifest.sha256*' $(foreach file,$^,! -path '$(file)') -print -delete | sed 's/^/handoff: removed /'
	@echo "# Generated by make handoff (tools/handoff.mk): the SHA-256 of every hand-off file, relative to this folder" > $@.new
	@cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) >> $(notdir $@).new
	@mv $@.new $@
	@cd $(HANDOFF_DIR) && grep -v '^#' $(notdir $@) | sha256sum --check --quiet --strict
	@echo "handoff: $(words $^) files listed in $@"

handoff: pins-check spares-check handoff-gds-case $(HANDOFF_DIR)/manifest.sha256

handoff-sdc: $(filter %.sdc,$(HANDOFF_FILES))
