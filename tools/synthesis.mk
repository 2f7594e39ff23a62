# Synthesis and equivalence

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Levels and their sources
ENGINE_MACROS := fakeram7_256x32 fakeram7_256x34 fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
TOP_MACROS := fakeregfile_128x64
WRAPPER_RTL := $(wildcard rtl/tmu_sram_*.v rtl/tmu_regfile_*.v) rtl/tmu_clock_gate.v rtl/tmu_sync.v
ENGINE_RTL := rtl/tmu_engine.v $(wildcard rtl/tmu_engine_*.v) $(WRAPPER_RTL)
TOP_RTL := $(sort $(filter-out rtl/tmu_engine.v $(wildcard rtl/tmu_engine_*.v) $(WRAPPER_RTL),$(wildcard rtl/tmu*.v))) $(WRAPPER_RTL)

# Engine view for the top, written by the layout
ENGINE_VIEW_SS := build/engine/views/tmu_engine_ss.lib
ENGINE_PLACED ?= build/engine/layout/6_detail_place.v

# Threads per engine
# THREADS sets the define that both levels read, and a level built with it goes to
# build/threads$(THREADS), apart from the release's, which the layout reads.
THREADS ?=
THREADS_HEADER := rtl/tmu_threads.vh
SYNTH_DEFINES := $(if $(THREADS),TMU_THREADS=$(THREADS))
SYNTH_BUILD := $(if $(THREADS),build/threads$(THREADS),build)
ENGINE_SYNTH := $(SYNTH_BUILD)/engine/synth
TOP_SYNTH := $(SYNTH_BUILD)/tmu/synth

# Trial setting: SYNTH_LEAK_PRICE weighs SLVT against LVT
SYNTH_LEAK_PRICE ?=
ENGINE_PARAMETERS :=

# The top reads the engine's Liberty, written by the engine's layout
TOP_SYNTH_RTL := $(TOP_RTL)
TOP_BLOCK_LIBS := $(ENGINE_VIEW_SS)
TOP_BLACKBOXES :=

.PHONY: synth synth-engine synth-tmu synth-units synth-engine-units synth-tmu-units eq-engine eq-engine-placed eq-engine-final eq-tmu-final eq-tmu synth-force

synth: synth-engine synth-tmu
synth-engine: $(ENGINE_SYNTH)/engine.v
synth-tmu: $(TOP_SYNTH)/tmu.v

# Record input content, so that a run follows a change of content and never a date alone
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) $(THREADS_HEADER) tools/synth.tcl; echo "settings: $(2) $(SYNTH_DEFINES)"; gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): synthesis inputs changed"; fi
endef

$(ENGINE_SYNTH)/inputs.sha256: synth-force
	$(call record_inputs,$(ENGINE_RTL) constraints/engine_func.sdc,$(ENGINE_PARAMETERS) $(SYNTH_LEAK_PRICE))

$(TOP_SYNTH)/inputs.sha256: synth-force $(ENGINE_VIEW_SS)
	$(call record_inputs,$(TOP_SYNTH_RTL) $(TOP_BLOCK_LIBS) constraints/tmu_func.sdc,$(TOP_BLACKBOXES) $(SYNTH_LEAK_PRICE))

synth-force:

# Run one level: LEVEL, TOP, SOURCES, MACROS, BLOCK_LIBS, BLACKBOXES, SDC, PARAMETERS
define run_synthesis
	@echo "synthesis of $(1) started, log in $(@D)/synth.log"
	@rm -f $@ $(@D)/summary.txt
	@rm -rf $(@D)/stages
	@SYNTH_LEVEL=$(1) SYNTH_TOP=$(2) SYNTH_OUT=$(@D) SYNTH_SOURCES="$(3)" SYNTH_MACROS="$(4)" \
	  SYNTH_BLOCK_LIBS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_SDC=$(7) SYNTH_PARAMETERS="$(8)" \
	  SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_LEAK_PRICE="$(SYNTH_LEAK_PRICE)" \
	  gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; echo "synthesis of $(1) failed"; exit 1; }
	@grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log | sort -u
	@cat $(@D)/summary.txt
endef

$(ENGINE_SYNTH)/engine.v: $(ENGINE_SYNTH)/inputs.sha256
	$(call run_synthesis,engine,tmu_engine,$(ENGINE_RTL),$(ENGINE_MACROS),,,constraints/engine_func.sdc,$(ENGINE_PARAMETERS))

$(TOP_SYNTH)/tmu.v: $(TOP_SYNTH)/inputs.sha256
	$(call run_synthesis,tmu,tmu,$(TOP_SYNTH_RTL),$(TOP_MACROS),$(TOP_BLOCK_LIBS),$(TOP_BLACKBOXES),constraints/tmu_func.sdc,)

# Split of each level's cells by unit, from a run that keeps every module
# It reads the flat run's inputs and leaves the flat netlist alone.
ENGINE_UNITS := $(SYNTH_BUILD)/engine/units
TOP_UNITS := $(SYNTH_BUILD)/tmu/units

synth-units: synth-engine-units synth-tmu-units
synth-engine-units: $(ENGINE_UNITS)/units.txt
synth-tmu-units: $(TOP_UNITS)/units.txt

$(ENGINE_UNITS)/inputs.sha256: synth-force
	$(call record_inputs,$(ENGINE_RTL) constraints/engine_func.sdc tools/synth_units.tcl tools/unit_cells.py,$(SYNTH_LEAK_PRICE))

$(TOP_UNITS)/inputs.sha256: synth-force $(ENGINE_VIEW_SS)
	$(call record_inputs,$(TOP_SYNTH_RTL) $(TOP_BLOCK_LIBS) constraints/tmu_func.sdc tools/synth_units.tcl tools/unit_cells.py,$(TOP_BLACKBOXES) $(SYNTH_LEAK_PRICE))

# Run one level with its units kept: LEVEL, TOP, SOURCES, MACROS, BLOCK_LIBS, SDC, SPLIT, FLAT_SUMMARY
define run_unit_synthesis
	@echo "synthesis of $(1) with its units kept, log in $(@D)/synth.log"
	@rm -f $@ $(@D)/$(1)_paths.v
	@SYNTH_LEVEL=$(1) SYNTH_TOP=$(2) SYNTH_OUT=$(@D) SYNTH_SOURCES="$(3)" SYNTH_MACROS="$(4)" \
	  SYNTH_BLOCK_LIBS="$(5)" SYNTH_BLACKBOXES="" SYNTH_SDC=$(6) SYNTH_PARAMETERS="" \
	  SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_LEAK_PRICE="$(SYNTH_LEAK_PRICE)" \
	  gatesyn --run-record $(@D)/run.json tools/synth_units.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; echo "synthesis of $(1) with its units kept failed"; exit 1; }
	@python3 tools/unit_cells.py $(@D)/$(1)_paths.v $(if $(7),--split $(7)) --flat $(8) > $@.new
	@mv -f $@.new $@
	@cat $@
endef

$(ENGINE_UNITS)/units.txt: $(ENGINE_UNITS)/inputs.sha256 $(ENGINE_SYNTH)/engine.v
	$(call run_unit_synthesis,engine,tmu_engine,$(ENGINE_RTL),$(ENGINE_MACROS),,constraints/engine_func.sdc,,$(ENGINE_SYNTH)/summary.txt)

$(TOP_UNITS)/units.txt: $(TOP_UNITS)/inputs.sha256 $(TOP_SYNTH)/tmu.v
	$(call run_unit_synthesis,tmu,tmu,$(TOP_SYNTH_RTL),$(TOP_MACROS),$(TOP_BLOCK_LIBS),constraints/tmu_func.sdc,u_dispatcher,$(TOP_SYNTH)/summary.txt)

# Equivalence with the RTL; only a proof passes
eq-engine: build/engine/synth/engine.v
	tools/equivalence.sh tmu_engine $< build/engine/synth/stages build/engine/eq/synth "$(ENGINE_MACROS)" "" $(ENGINE_RTL)

eq-engine-placed: build/engine/synth/engine.v
	@test -f $(ENGINE_PLACED) || { echo "no placed engine netlist at $(ENGINE_PLACED)"; exit 1; }
	tools/equivalence.sh tmu_engine $(ENGINE_PLACED) build/engine/synth/stages build/engine/eq/placed "$(ENGINE_MACROS)" "" $(ENGINE_RTL)

# The final netlists against the RTL, in two steps
# The synthesis is proved against the RTL with every unknown free, and the final netlist
# against that synthesis, register by register. A direct proof of a routed netlist
# against the RTL found no relation between the registers (run eq-eco-1).
eq-engine-final: build/engine/synth/engine.v build/engine/final/engine.v
	tools/equivalence.sh tmu_engine build/engine/synth/engine.v build/engine/synth/stages build/engine/eq/synth "$(ENGINE_MACROS)" "" $(ENGINE_RTL)
	tools/netlist_equivalence.sh tmu_engine build/engine/synth/engine.v build/engine/final/engine.v build/engine/eq/final "$(ENGINE_MACROS)"

eq-tmu-final: build/tmu/synth/tmu.v build/tmu/final/tmu.v
	tools/equivalence.sh tmu build/tmu/synth/tmu.v build/tmu/synth/stages build/tmu/eq/synth "$(TOP_MACROS)" tmu_engine $(TOP_RTL) rtl/tmu_engine.v
	EQ_BLOCK_LIBS=build/engine/views/tmu_engine_ss.lib EQ_TIE_PINS='u_engine[0-3]:scan_in' tools/netlist_equivalence.sh tmu build/tmu/synth/tmu.v build/tmu/final/tmu.v build/tmu/eq/final "$(TOP_MACROS)"

eq-tmu: build/tmu/synth/tmu.v
	tools/equivalence.sh tmu $< build/tmu/synth/stages build/tmu/eq/synth "$(TOP_MACROS)" tmu_engine $(TOP_RTL) rtl/tmu_engine.v
