# Congleton-TMU

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/synthesis.mk
include tools/layout.mk
include tools/handoff.mk
include tools/flat_timing.mk
include tools/simulation.mk
include checks/checks.mk

.PHONY: help ci ci-flow firmware model lock signoff-engine signoff-tmu signoff-function signoff early pictures bumps bumps-check

help:
	@echo "make ci          what every landing runs (the README's test command)"
	@echo "make bench       every testbench run on the RTL"
	@echo "make model       the protocol models (not in CI)"
	@echo "make synth       synthesis of both levels"
	@echo "make layout      engine and top through placement"
	@echo "make floorplan-check   floorplan and scan targets on the placed levels"
	@echo "make flat-timing     flat timing of the top with the routed engines, both modes at SS and FF"
	@echo "make clock-check     clock tree of both routed levels at SS and FF"
	@echo "make handoff     hand-off views of both levels in build/handoff"
	@echo "make signoff     rebuild, whole sign-off of both levels and every own check"

# Program images, generated from their assembly
firmware: fw/engine.hex tests/cases/engine_selfcheck.hex

fw/engine.hex: fw/engine.s fw/assemble.py
	python3 fw/assemble.py $< -o $@

tests/cases/engine_selfcheck.hex: tests/cases/engine_selfcheck.s fw/assemble.py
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
SIGNOFF ?= signoff

signoff:
	SIGNOFF="$(SIGNOFF)" checks/signoff.sh

# Constraints and taps of each level before routing
early: build/engine/layout/6_detail_place.odb engine-views build/tmu/synth/tmu.v
	signoff run signoff/engine.toml --early build/engine/layout/6_detail_place.def
	signoff run signoff/tmu.toml --early build/tmu/synth/tmu.v

# What every landing runs, the sign-off checks of both levels beside the engine's flow
ci:
	$(MAKE) -j 3 signoff-engine signoff-tmu ci-flow
	@echo "ci: done"

ci-flow:
	$(MAKE) engine-ci
	$(MAKE) eq-engine-placed
	$(MAKE) early

# Layout pictures
PICTURE_LEFS = $(abspath build/engine/views/tmu_engine.lef)

pictures: engine-final tmu-final
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=build/engine/final/engine.def PICTURE_OUT=doc/engine_final.png PICTURE_SCALE=3 \
	  python3 flow/picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(PICTURE_LEFS)" BLOCK_DEF=build/engine/final/engine.def PICTURE_DEF=build/tmu/final/tmu.def PICTURE_OUT=doc/tmu_final.png \
	  python3 flow/picture.py

# Bump feed points of the top, from its routed DEF
TMU_BUMPS := signoff/tmu.bumps.toml

bumps: $(TMU_FINAL)/tmu.def
	python3 flow/tmu/bumps.py --def $(TMU_FINAL)/tmu.def --out $(TMU_BUMPS)

# Fail when the committed feed points no longer match the routed top
bumps-check: $(TMU_FINAL)/tmu.def
	@python3 flow/tmu/bumps.py --def $(TMU_FINAL)/tmu.def --out $(TMU_FINAL)/tmu.bumps.toml
	@if cmp -s $(TMU_FINAL)/tmu.bumps.toml $(TMU_BUMPS); then echo "bumps: PASS $(TMU_BUMPS) matches the routed top"; \
	else diff $(TMU_BUMPS) $(TMU_FINAL)/tmu.bumps.toml | head -n 10; echo "bumps: FAIL $(TMU_BUMPS) differs from the routed top, run make bumps"; exit 1; fi
