# Congleton-TMU

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Committed pin order of each level
ENGINE_PINS := flow/engine/pins.csv
TMU_PINS := flow/tmu/pins.csv

# Committed spare cell list of each level
ENGINE_SPARES := flow/engine/spares.csv
TMU_SPARES := flow/tmu/spares.csv

# The hand-off lists the flat timing reports, so their rules come first.
include tools/synthesis.mk
include tools/layout.mk
include tools/flat_timing.mk
include tools/handoff.mk
include tools/simulation.mk
include checks/checks.mk

.PHONY: help ci ci-flow firmware model lock signoff-engine signoff-tmu signoff-function signoff early pictures placed-pictures congestion-maps bumps bumps-check pins pins-check pins-check-case spares spares-check spares-check-case outline-check-case

help:
	@echo "make ci          what every landing runs (the README's test command)"
	@echo "make bench       every testbench run on the RTL, with the monitors"
	@echo "make bench-monitor-bad-cases   each monitor on a bound that must fail"
	@echo "make bench-handovers   the hand-over case on all threads"
	@echo "make bench-handover-aligned   walks on all threads that end in one rotation, against the hand-over limit"
	@echo "make bench-header-reserve   a posting burst while every lock entry and engine queue holds a waiting header"
	@echo "make bench-own   the project's own runs outside sign-off's twelve"
	@echo "make bench-misses-case   the bench runner on a listed miss that passes, which must fail"
	@echo "                 (THREADS=6 on any bench target builds the design and the bench at six threads)"
	@echo "make bench-slow-core   engine 0's ring accesses over a sweep of core clock periods and phases"
	@echo "make bench-slow-core-bad-case   the same sweep on the release 1.0 ring node, which must fail"
	@echo "make bench-slow-core-top   the same sweep on the top's register node"
	@echo "make bench-slow-core-top-bad-case   the top's sweep on the release 1.0 register node, which must fail"
	@echo "make model       the ordering and handshake models"
	@echo "make synth       synthesis of both levels (THREADS=6 into build/threads6)"
	@echo "make synth-units   both levels' cells by unit"
	@echo "make layout      engine and top through placement"
	@echo "make floorplan-check   floorplan and scan targets on the placed levels"
	@echo "make placed-pictures   both placed levels in doc/, from the DEFs in place"
	@echo "make congestion-maps   global-route congestion of both levels in doc/, from the databases in place"
	@echo "make flat-timing     flat timing of the top with the routed engines, both modes at SS and FF"
	@echo "make clock-check     clock tree of both routed levels at SS and FF"
	@echo "make pins-check      committed pin order of both levels against their routed DEFs"
	@echo "make spares-check    committed spare cell lists of both levels against their final DEFs"
	@echo "make outline-check-case   the netlist area script on a netlist with a cell the kit lacks, which must fail"
	@echo "make handoff     hand-off views of both levels in build/handoff"
	@echo "make handoff-sdc-check  hand-off SDC of both levels against the project's constraints, port by port (use -j 4)"
	@echo "make signoff     rebuild, whole sign-off of both levels and every own check"

# Program images, generated from their assembly
firmware: fw/engine.hex tb/images/engine_selfcheck.hex

fw/engine.hex: fw/engine.s fw/assemble.py
	python3 fw/assemble.py $< -o $@

tb/images/engine_selfcheck.hex: tb/images/engine_selfcheck.s fw/assemble.py
	python3 fw/assemble.py $< -o $@

# Protocol models
model:
	model/run.sh

# Sign-off checks that every landing runs
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

lock:
	signoff run signoff/engine.toml --only lock --out build/signoff/lock_engine
	signoff run signoff/tmu.toml --only lock --out build/signoff/lock_tmu

signoff-engine:
	signoff run signoff/engine.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci_engine

signoff-tmu:
	signoff run signoff/tmu.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci_tmu

signoff-function: signoff-engine signoff-tmu

# Rebuild, judge both levels whole and run every own check
# SIGNOFF can name a stand-in command while the steps are tried out.
# RELEASE=1 judges both levels against the release bars.
SIGNOFF ?= signoff
RELEASE ?= 0

signoff:
	SIGNOFF="$(SIGNOFF)" RELEASE="$(RELEASE)" checks/signoff.sh

# Constraints and taps of each level before routing
early: build/engine/layout/6_detail_place.odb engine-views build/tmu/synth/tmu.v
	signoff run signoff/engine.toml --early build/engine/layout/6_detail_place.def
	signoff run signoff/tmu.toml --early build/tmu/synth/tmu.v

# What every landing runs: the sign-off checks of both levels, the protocol and handshake models, the monitored testbench and the engine's flow
ci:
	$(MAKE) -j 4 signoff-engine signoff-tmu ci-flow model
	@echo "ci: done"

ci-flow:
	$(MAKE) bench
	$(MAKE) bench THREADS=6
	$(MAKE) bench-monitor-bad-cases
	$(MAKE) bench-misses-case
	$(MAKE) bench-handovers
	$(MAKE) bench-handovers THREADS=6
	$(MAKE) bench-handover-aligned
	$(MAKE) bench-handover-aligned THREADS=6
	$(MAKE) bench-header-reserve
	$(MAKE) bench-header-reserve THREADS=6
	$(MAKE) bench-slow-core
	$(MAKE) bench-slow-core-bad-case
	$(MAKE) bench-slow-core-top
	$(MAKE) bench-slow-core-top-bad-case
	$(MAKE) engine-ci
	$(MAKE) outline-check-case
	$(MAKE) eq-engine-placed
	$(MAKE) early

# Layout pictures
PICTURE_LEFS = $(abspath build/engine/views/tmu_engine.lef)

pictures: engine-final tmu-final
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=build/engine/final/engine.def PICTURE_OUT=doc/engine_final.png PICTURE_SCALE=3 \
	  python3 flow/picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(PICTURE_LEFS)" BLOCK_DEF=build/engine/final/engine.def PICTURE_DEF=build/tmu/final/tmu.def PICTURE_OUT=doc/tmu_final.png \
	  python3 flow/picture.py

# Placed layouts and congestion maps, from the databases in place
# Neither target runs a stage, so each stops when a database is missing.
MAPS_DIR ?= build/maps

define need_file
	@test -f $(1) || { echo "$(2): $(1) is missing, build it first"; exit 1; }
endef

placed-pictures:
	$(call need_file,$(ENGINE_LAYOUT)/6_detail_place.def,placed-pictures)
	$(call need_file,$(TMU_LAYOUT)/6_detail_place.def,placed-pictures)
	$(call need_file,$(ENGINE_VIEWS_DIR)/tmu_engine.lef,placed-pictures)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(ENGINE_LAYOUT)/6_detail_place.def PICTURE_OUT=doc/engine_placed.png PICTURE_SCALE=3 \
	  python3 flow/picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(abspath $(ENGINE_VIEWS_DIR)/tmu_engine.lef)" PICTURE_DEF=$(TMU_LAYOUT)/6_detail_place.def PICTURE_OUT=doc/tmu_placed.png \
	  python3 flow/picture.py

# congestion_map LEVEL LAYOUT SCALE [ENV]
define congestion_map
	$(call need_file,$(2)/8_global_route.odb,congestion-maps)
	@mkdir -p $(MAPS_DIR)
	@echo "congestion: $(1) from $(2)/8_global_route.odb"
	@LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(2) CONGESTION_OUT=$(MAPS_DIR)/$(1).gcells $(4) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit flow/congestion.tcl > $(MAPS_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(MAPS_DIR)/$(1).log; echo "congestion: $(1) failed, see $(MAPS_DIR)/$(1).log"; exit 1; }
	@grep "^congestion:" $(MAPS_DIR)/$(1).log
	@CONGESTION_DATA=$(MAPS_DIR)/$(1).gcells CONGESTION_PICTURE=doc/$(1)_congestion.png PICTURE_SCALE=$(3) python3 flow/congestion_map.py
endef

congestion-maps:
	$(call need_file,$(ENGINE_VIEWS_DIR)/tmu_engine.lef,congestion-maps)
	$(call congestion_map,engine,$(ENGINE_LAYOUT),4)
	$(call congestion_map,tmu,$(TMU_LAYOUT),3,ENGINE_VIEWS=$(ENGINE_VIEWS_DIR))

# Bump feed points of the top, from its routed DEF
TMU_BUMPS := signoff/tmu.bumps.toml

bumps: $(TMU_FINAL)/tmu.def
	python3 flow/tmu/bumps.py --def $(TMU_FINAL)/tmu.def --out $(TMU_BUMPS)

# Fail when the committed feed points no longer match the routed top
bumps-check: $(TMU_FINAL)/tmu.def
	@python3 flow/tmu/bumps.py --def $(TMU_FINAL)/tmu.def --out $(TMU_FINAL)/tmu.bumps.toml
	@if cmp -s $(TMU_FINAL)/tmu.bumps.toml $(TMU_BUMPS); then echo "bumps: PASS $(TMU_BUMPS) matches the routed top"; \
	else diff $(TMU_BUMPS) $(TMU_FINAL)/tmu.bumps.toml | head -n 10; echo "bumps: FAIL $(TMU_BUMPS) differs from the routed top, run make bumps"; exit 1; fi

# Pin order of both levels, from their routed DEFs
pins: $(ENGINE_FINAL)/engine.def $(TMU_FINAL)/tmu.def
	python3 flow/pin_order.py --def $(ENGINE_FINAL)/engine.def --out $(ENGINE_PINS)
	python3 flow/pin_order.py --def $(TMU_FINAL)/tmu.def --out $(TMU_PINS)

# Fail when a committed order no longer matches its routed level
pins-check: pins-check-case $(ENGINE_FINAL)/engine.def $(TMU_FINAL)/tmu.def
	@python3 flow/pin_order.py --def $(ENGINE_FINAL)/engine.def --check $(ENGINE_PINS)
	@python3 flow/pin_order.py --def $(TMU_FINAL)/tmu.def --check $(TMU_PINS)

# The check must fail on a copy of the routed engine with one pin moved
PINS_CASE := build/checks/pins_moved
pins-check-case: $(ENGINE_FINAL)/engine.def
	@echo "pin order check on a bad case: tests/cases/pins_moved.sed (must fail at $$(cat tests/cases/pins_moved.expect))"
	@mkdir -p $(PINS_CASE)
	@sed -f tests/cases/pins_moved.sed $(ENGINE_FINAL)/engine.def > $(PINS_CASE)/engine.def
	@if python3 flow/pin_order.py --def $(PINS_CASE)/engine.def --check $(ENGINE_PINS) > $(PINS_CASE)/check.log; then \
	  cat $(PINS_CASE)/check.log; echo "pin order check passed a bad case"; exit 1; \
	elif grep "^pins: FAIL $$(cat tests/cases/pins_moved.expect):" $(PINS_CASE)/check.log; then \
	  tail -n 1 $(PINS_CASE)/check.log; echo "failed as expected"; \
	else \
	  tail -n 20 $(PINS_CASE)/check.log; echo "pin order check failed, but not at $$(cat tests/cases/pins_moved.expect)"; exit 1; \
	fi

# Spare cells of both levels, from their final DEFs
spares: $(ENGINE_FINAL)/engine.def $(TMU_FINAL)/tmu.def
	python3 flow/spare_list.py --def $(ENGINE_FINAL)/engine.def --out $(ENGINE_SPARES)
	python3 flow/spare_list.py --def $(TMU_FINAL)/tmu.def --out $(TMU_SPARES)

# Fail when a committed list no longer matches its final level
spares-check: spares-check-case $(ENGINE_FINAL)/engine.def $(TMU_FINAL)/tmu.def
	@python3 flow/spare_list.py --def $(ENGINE_FINAL)/engine.def --check $(ENGINE_SPARES)
	@python3 flow/spare_list.py --def $(TMU_FINAL)/tmu.def --check $(TMU_SPARES)

# The check must fail on a copy of the final engine with one spare cell turned
SPARES_CASE := build/checks/spare_turned
spares-check-case: $(ENGINE_FINAL)/engine.def
	@echo "spare list check on a bad case: tests/cases/spare_turned.sed (must fail at $$(cat tests/cases/spare_turned.expect))"
	@mkdir -p $(SPARES_CASE)
	@sed -f tests/cases/spare_turned.sed $(ENGINE_FINAL)/engine.def > $(SPARES_CASE)/engine.def
	@if python3 flow/spare_list.py --def $(SPARES_CASE)/engine.def --check $(ENGINE_SPARES) > $(SPARES_CASE)/check.log; then \
	  cat $(SPARES_CASE)/check.log; echo "spare list check passed a bad case"; exit 1; \
	elif grep "^spares: FAIL $$(cat tests/cases/spare_turned.expect):" $(SPARES_CASE)/check.log; then \
	  tail -n 1 $(SPARES_CASE)/check.log; echo "failed as expected"; \
	else \
	  tail -n 20 $(SPARES_CASE)/check.log; echo "spare list check failed, but not at $$(cat tests/cases/spare_turned.expect)"; exit 1; \
	fi

# The area script must stop on a netlist cell that no kit LEF defines
OUTLINE_CASE := build/checks/outline_unknown_cell
outline-check-case:
	@echo "netlist area on a bad case: tests/cases/outline_unknown_cell.v (must fail at $$(cat tests/cases/outline_unknown_cell.expect))"
	@mkdir -p $(OUTLINE_CASE)
	@if PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/outline.py tests/cases/outline_unknown_cell.v > $(OUTLINE_CASE)/check.log; then \
	  cat $(OUTLINE_CASE)/check.log; echo "netlist area script passed a bad case"; exit 1; \
	elif grep "^outline: FAIL masters not in the LEFs.*$$(cat tests/cases/outline_unknown_cell.expect)" $(OUTLINE_CASE)/check.log; then \
	  echo "failed as expected"; \
	else \
	  cat $(OUTLINE_CASE)/check.log; echo "netlist area script failed, but not at $$(cat tests/cases/outline_unknown_cell.expect)"; exit 1; \
	fi
