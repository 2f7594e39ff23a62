# Layout rules

LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYOUT_THREADS := 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

ENGINE_NETLIST ?= build/engine/synth/engine.v
TMU_NETLIST ?= build/tmu/synth/tmu.v
ENGINE_SDC ?= constraints/engine_func.sdc
TMU_SDC ?= constraints/tmu_func.sdc
ENGINE_SHIFT_SDC ?= constraints/engine_shift.sdc
TMU_SHIFT_SDC ?= constraints/tmu_shift.sdc
ENGINE_LAYOUT ?= build/engine/layout
ENGINE_VIEWS_DIR ?= build/engine/views
TMU_LAYOUT ?= build/tmu/layout
ENGINE_FINAL ?= build/engine/final
TMU_FINAL ?= build/tmu/final

FLOW_COMMON := flow/common.tcl
ENGINE_SETTINGS := $(FLOW_COMMON) flow/engine/settings.tcl flow/tmu/plan.tcl
TMU_SETTINGS := $(FLOW_COMMON) flow/tmu/settings.tcl flow/tmu/plan.tcl
BACKEND_COMMON := flow/corners.tcl
ENGINE_VIEWS := $(ENGINE_VIEWS_DIR)/tmu_engine.lef $(ENGINE_VIEWS_DIR)/tmu_engine_ss.lib $(ENGINE_VIEWS_DIR)/tmu_engine_tt.lib $(ENGINE_VIEWS_DIR)/tmu_engine_ff.lib

.PHONY: engine-ci engine-layout engine-layout-ci engine-views engine-final tmu-final tmu-layout layout final floorplan-check floorplan-check-engine floorplan-check-tmu floorplan-check-cases layout-force

# A stage runs again only when the content of its inputs changes.
# Each stage keeps the sum of its inputs, and the sum file is
# rewritten, and so dated anew, only when the sum differs.
# stage LEVEL DIR NAME SCRIPT INPUTS NETLIST SDC [ENV] [OUTPUT SUFFIX]
define stage
$(2)/$(3).sum: layout-force $(5)
	@mkdir -p $(2)
	@sha256sum $(5) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/$(3).$(or $(9),odb): $(2)/$(3).sum
	@echo "layout: $(1) $(3)"
	@LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(2) NETLIST=$(6) SDC=$(7) $(8) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit $(4) > $(2)/$(3).log 2>&1 \
	  || { tail -n 30 $(2)/$(3).log; echo "layout: $(1) $(3) failed, see $(2)/$(3).log"; exit 1; }
	@grep -h "^outline\|^netlist\|^scan flops\|^chain\|^worst slack\|^tns\|^Design area\|^supply\|^macros:\|^timing \|^clock:\|^route:\|^eco:\|^fill:\|^final:\|^placement:" $(2)/$(3).log || true
endef

# The GDS merges the cells' and blocks' layouts into the routed DEF.
# gds_rule LEVEL STEM DATABASE LEFS BLOCK_GDS EMPTY_CELLS
define gds_rule
$(2).gds.sum: layout-force $(3) $(2).def flow/gds.py $(4) $(5) $(STD_CELL_GDS)
	@sha256sum $$(filter-out layout-force,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2).gds: $(2).gds.sum
	@echo "layout: $(1) gds"
	@GDS_DEF=$(2).def GDS_OUT=$(2).gds GDS_LEFS="$(4)" GDS_CELLS="$(STD_CELL_GDS) $(5)" GDS_ALLOW_EMPTY='$(6)' \
	  PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/gds.py > $(2).gds.log 2>&1 \
	  || { tail -n 30 $(2).gds.log; echo "layout: $(1) gds failed, see $(2).gds.log"; exit 1; }
	@grep -h "^gds" $(2).gds.log || true
endef

STD_CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
ENGINE_LEFS := $(KIT_LEFS) $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
TMU_LEFS := $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(ENGINE_VIEWS_DIR)/tmu_engine.lef
# The kit's memories have no layout, so their cells stay empty.
ENGINE_EMPTY_CELLS := fake.*

layout-force:

# Engine stages
$(eval $(call stage,engine,$(ENGINE_LAYOUT),1_floorplan,flow/engine/floorplan.tcl,$(ENGINE_NETLIST) $(ENGINE_SETTINGS) flow/engine/floorplan.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC)))
$(eval $(call stage,engine,$(ENGINE_LAYOUT),2_power_grid,flow/engine/power_grid.tcl,$(ENGINE_LAYOUT)/1_floorplan.odb $(ENGINE_SETTINGS) flow/engine/power_grid.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC)))
$(eval $(call stage,engine,$(ENGINE_LAYOUT),3_scan_swap,flow/scan_swap.tcl,$(ENGINE_LAYOUT)/2_power_grid.odb $(ENGINE_SETTINGS) flow/scan_swap.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC)))
$(eval $(call stage,engine,$(ENGINE_LAYOUT),4_global_place,flow/global_place.tcl,$(ENGINE_LAYOUT)/3_scan_swap.odb $(ENGINE_SDC) $(ENGINE_SETTINGS) flow/global_place.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC)))
$(eval $(call stage,engine,$(ENGINE_LAYOUT),5_scan_stitch,flow/scan_stitch.tcl,$(ENGINE_LAYOUT)/4_global_place.odb $(ENGINE_SDC) $(ENGINE_SETTINGS) flow/scan_stitch.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC)))
$(eval $(call stage,engine,$(ENGINE_LAYOUT),6_detail_place,flow/detail_place.tcl,$(ENGINE_LAYOUT)/5_scan_stitch.odb $(ENGINE_SDC) $(ENGINE_SETTINGS) flow/detail_place.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC)))
# Engine back end, from the clock tree to the final database
$(eval $(call stage,engine,$(ENGINE_LAYOUT),7_cts,flow/cts.tcl,$(ENGINE_LAYOUT)/6_detail_place.odb $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) $(ENGINE_SETTINGS) $(BACKEND_COMMON) flow/cts.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),SHIFT_SDC=$(ENGINE_SHIFT_SDC)))
$(eval $(call stage,engine,$(ENGINE_LAYOUT),8_global_route,flow/global_route.tcl,$(ENGINE_LAYOUT)/7_cts.odb $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) $(ENGINE_SETTINGS) $(BACKEND_COMMON) flow/global_route.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),SHIFT_SDC=$(ENGINE_SHIFT_SDC)))
$(eval $(call stage,engine,$(ENGINE_LAYOUT),9_detail_route,flow/detail_route.tcl,$(ENGINE_LAYOUT)/8_global_route.odb $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) $(ENGINE_SETTINGS) $(BACKEND_COMMON) flow/detail_route.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),SHIFT_SDC=$(ENGINE_SHIFT_SDC)))
$(eval $(call stage,engine,$(ENGINE_LAYOUT),10_final,flow/final.tcl,$(ENGINE_LAYOUT)/9_detail_route.odb $(ENGINE_SDC) $(ENGINE_SHIFT_SDC) $(ENGINE_SETTINGS) $(BACKEND_COMMON) flow/final.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),SHIFT_SDC=$(ENGINE_SHIFT_SDC) FINAL_DIR=$(ENGINE_FINAL) FINAL_NAME=engine))
$(ENGINE_FINAL)/engine.def: $(ENGINE_LAYOUT)/10_final.odb ;
$(eval $(call gds_rule,engine,$(ENGINE_FINAL)/engine,$(ENGINE_LAYOUT)/10_final.odb,$(ENGINE_LEFS),,$(ENGINE_EMPTY_CELLS)))

# Views of the final engine, one corner a session, which the top reads
$(foreach corner,ss tt ff,$(eval $(call stage,engine,$(ENGINE_LAYOUT),11_views_$(corner),flow/engine/views.tcl,$(ENGINE_LAYOUT)/10_final.odb $(ENGINE_SDC) $(ENGINE_SETTINGS) flow/engine/views.tcl,$(ENGINE_NETLIST),$(ENGINE_SDC),CORNER=$(corner) VIEWS_DIR=$(ENGINE_VIEWS_DIR) VIEWS_STAGE=10_final VIEWS_NAME=11_views_$(corner),done)))

$(ENGINE_VIEWS_DIR)/tmu_engine.lef $(ENGINE_VIEWS_DIR)/tmu_engine_ss.lib: $(ENGINE_LAYOUT)/11_views_ss.done ;
$(ENGINE_VIEWS_DIR)/tmu_engine_tt.lib: $(ENGINE_LAYOUT)/11_views_tt.done ;
$(ENGINE_VIEWS_DIR)/tmu_engine_ff.lib: $(ENGINE_LAYOUT)/11_views_ff.done ;

engine-layout-ci: $(ENGINE_LAYOUT)/5_scan_stitch.odb
engine-layout: $(ENGINE_LAYOUT)/6_detail_place.odb
engine-views: $(ENGINE_LAYOUT)/11_views_ss.done $(ENGINE_LAYOUT)/11_views_tt.done $(ENGINE_LAYOUT)/11_views_ff.done
engine-final: $(ENGINE_FINAL)/engine.gds

# Top stages, on the final engine's views
$(eval $(call stage,tmu,$(TMU_LAYOUT),1_floorplan,flow/tmu/floorplan.tcl,$(TMU_NETLIST) $(ENGINE_VIEWS) $(ENGINE_LAYOUT)/11_views_ss.done $(ENGINE_LAYOUT)/11_views_tt.done $(ENGINE_LAYOUT)/11_views_ff.done $(TMU_SETTINGS) flow/tmu/floorplan.tcl,$(TMU_NETLIST),$(TMU_SDC),ENGINE_VIEWS=$(ENGINE_VIEWS_DIR)))
$(eval $(call stage,tmu,$(TMU_LAYOUT),2_power_grid,flow/tmu/power_grid.tcl,$(TMU_LAYOUT)/1_floorplan.odb $(TMU_SETTINGS) flow/tmu/power_grid.tcl,$(TMU_NETLIST),$(TMU_SDC),ENGINE_VIEWS=$(ENGINE_VIEWS_DIR)))
$(eval $(call stage,tmu,$(TMU_LAYOUT),3_scan_swap,flow/scan_swap.tcl,$(TMU_LAYOUT)/2_power_grid.odb $(TMU_SETTINGS) flow/scan_swap.tcl,$(TMU_NETLIST),$(TMU_SDC),ENGINE_VIEWS=$(ENGINE_VIEWS_DIR)))
$(eval $(call stage,tmu,$(TMU_LAYOUT),4_global_place,flow/global_place.tcl,$(TMU_LAYOUT)/3_scan_swap.odb $(TMU_SDC) $(TMU_SETTINGS) flow/global_place.tcl,$(TMU_NETLIST),$(TMU_SDC),ENGINE_VIEWS=$(ENGINE_VIEWS_DIR)))
$(eval $(call stage,tmu,$(TMU_LAYOUT),5_scan_stitch,flow/scan_stitch.tcl,$(TMU_LAYOUT)/4_global_place.odb $(TMU_SDC) $(TMU_SETTINGS) flow/scan_stitch.tcl,$(TMU_NETLIST),$(TMU_SDC),ENGINE_VIEWS=$(ENGINE_VIEWS_DIR)))
$(eval $(call stage,tmu,$(TMU_LAYOUT),6_detail_place,flow/detail_place.tcl,$(TMU_LAYOUT)/5_scan_stitch.odb $(TMU_SDC) $(TMU_SETTINGS) flow/detail_place.tcl,$(TMU_NETLIST),$(TMU_SDC),ENGINE_VIEWS=$(ENGINE_VIEWS_DIR)))

# Top back end, with the engine's layout merged into the GDS
$(eval $(call stage,tmu,$(TMU_LAYOUT),7_cts,flow/cts.tcl,$(TMU_LAYOUT)/6_detail_place.odb $(TMU_SDC) $(TMU_SHIFT_SDC) $(TMU_SETTINGS) $(BACKEND_COMMON) flow/cts.tcl,$(TMU_NETLIST),$(TMU_SDC),SHIFT_SDC=$(TMU_SHIFT_SDC) ENGINE_VIEWS=$(ENGINE_VIEWS_DIR)))
$(eval $(call stage,tmu,$(TMU_LAYOUT),8_global_route,flow/global_route.tcl,$(TMU_LAYOUT)/7_cts.odb $(TMU_SDC) $(TMU_SHIFT_SDC) $(TMU_SETTINGS) $(BACKEND_COMMON) flow/global_route.tcl,$(TMU_NETLIST),$(TMU_SDC),SHIFT_SDC=$(TMU_SHIFT_SDC) ENGINE_VIEWS=$(ENGINE_VIEWS_DIR)))
$(eval $(call stage,tmu,$(TMU_LAYOUT),9_detail_route,flow/detail_route.tcl,$(TMU_LAYOUT)/8_global_route.odb $(TMU_SDC) $(TMU_SHIFT_SDC) $(TMU_SETTINGS) $(BACKEND_COMMON) flow/detail_route.tcl,$(TMU_NETLIST),$(TMU_SDC),SHIFT_SDC=$(TMU_SHIFT_SDC) ENGINE_VIEWS=$(ENGINE_VIEWS_DIR)))
$(eval $(call stage,tmu,$(TMU_LAYOUT),9_1_eco,flow/eco.tcl,$(TMU_LAYOUT)/9_detail_route.odb $(TMU_SDC) $(TMU_SHIFT_SDC) $(TMU_SETTINGS) $(BACKEND_COMMON) flow/eco.tcl,$(TMU_NETLIST),$(TMU_SDC),SHIFT_SDC=$(TMU_SHIFT_SDC) ENGINE_VIEWS=$(ENGINE_VIEWS_DIR)))
$(eval $(call stage,tmu,$(TMU_LAYOUT),10_final,flow/final.tcl,$(TMU_LAYOUT)/9_1_eco.odb $(TMU_SDC) $(TMU_SHIFT_SDC) $(TMU_SETTINGS) $(BACKEND_COMMON) flow/final.tcl,$(TMU_NETLIST),$(TMU_SDC),SHIFT_SDC=$(TMU_SHIFT_SDC) ENGINE_VIEWS=$(ENGINE_VIEWS_DIR) ROUTED_STAGE=9_1_eco FINAL_DIR=$(TMU_FINAL) FINAL_NAME=tmu))
$(TMU_FINAL)/tmu.def: $(TMU_LAYOUT)/10_final.odb ;
$(eval $(call gds_rule,tmu,$(TMU_FINAL)/tmu,$(TMU_LAYOUT)/10_final.odb,$(TMU_LEFS),$(ENGINE_FINAL)/engine.gds,$(ENGINE_EMPTY_CELLS)))

tmu-layout: $(TMU_LAYOUT)/6_detail_place.odb
tmu-final: $(TMU_FINAL)/tmu.gds
layout: engine-layout engine-views tmu-layout
final: engine-final engine-views tmu-final

# Floorplan and scan checks on the placed DEF of each level
FLOORPLAN_CHECK = $(OPENROAD) -no_init -no_splash -exit checks/floorplan_check.tcl

floorplan-check-engine: $(ENGINE_LAYOUT)/6_detail_place.odb
	@echo "floorplan check: engine"
	@LEVEL=engine PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(ENGINE_LAYOUT)/6_detail_place.def CHECK_SETTINGS=flow/engine/settings.tcl $(FLOORPLAN_CHECK)

floorplan-check-tmu: $(TMU_LAYOUT)/6_detail_place.odb
	@echo "floorplan check: tmu"
	@LEVEL=tmu PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(TMU_LAYOUT)/6_detail_place.def CHECK_SETTINGS=flow/tmu/settings.tcl ENGINE_VIEWS=$(ENGINE_VIEWS_DIR) ENGINE_LEF=$(ENGINE_VIEWS_DIR)/tmu_engine.lef $(FLOORPLAN_CHECK)

# The check must fail on each bad case, at the check the case names
# run_bad_case DEF SETTINGS EXPECT
define run_bad_case
	@echo "floorplan check on a bad case: $(1) with $(2) (must fail at $$(cat $(3)))"
	@mkdir -p $(ENGINE_LAYOUT)
	@if LEVEL=engine PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(1) CHECK_SETTINGS=$(2) $(FLOORPLAN_CHECK) > $(ENGINE_LAYOUT)/bad_case.log 2>&1; then \
	  grep "^PASS\|^FAIL" $(ENGINE_LAYOUT)/bad_case.log; echo "floorplan check passed a bad case"; exit 1; \
	elif grep -q "^FAIL $$(cat $(3)):" $(ENGINE_LAYOUT)/bad_case.log; then \
	  grep "^FAIL $$(cat $(3)):" $(ENGINE_LAYOUT)/bad_case.log; echo "failed as expected"; \
	else \
	  grep "^PASS\|^FAIL" $(ENGINE_LAYOUT)/bad_case.log; echo "floorplan check failed, but not at $$(cat $(3))"; exit 1; \
	fi
endef

floorplan-check-cases: $(ENGINE_LAYOUT)/6_detail_place.odb
	$(call run_bad_case,tests/cases/floorplan_wrong_side.def,flow/engine/settings.tcl,tests/cases/floorplan_wrong_side.expect)
	$(call run_bad_case,$(ENGINE_LAYOUT)/6_detail_place.def,tests/cases/floorplan_wrong_layer.settings.tcl,tests/cases/floorplan_wrong_layer.expect)
	@sed -f tests/cases/spare_missing.sed $(ENGINE_LAYOUT)/6_detail_place.def > $(ENGINE_LAYOUT)/bad_spare_missing.def
	$(call run_bad_case,$(ENGINE_LAYOUT)/bad_spare_missing.def,flow/engine/settings.tcl,tests/cases/spare_missing.expect)
	@sed -f tests/cases/spare_untied.sed $(ENGINE_LAYOUT)/6_detail_place.def > $(ENGINE_LAYOUT)/bad_spare_untied.def
	$(call run_bad_case,$(ENGINE_LAYOUT)/bad_spare_untied.def,flow/engine/settings.tcl,tests/cases/spare_untied.expect)
	@sed -f tests/cases/spare_scan_twin.sed $(ENGINE_LAYOUT)/6_detail_place.def > $(ENGINE_LAYOUT)/bad_spare_scan_twin.def
	$(call run_bad_case,$(ENGINE_LAYOUT)/bad_spare_scan_twin.def,flow/engine/settings.tcl,tests/cases/spare_scan_twin.expect)
	@sed -f tests/cases/spare_placed.sed $(ENGINE_LAYOUT)/6_detail_place.def > $(ENGINE_LAYOUT)/bad_spare_placed.def
	$(call run_bad_case,$(ENGINE_LAYOUT)/bad_spare_placed.def,flow/engine/settings.tcl,tests/cases/spare_placed.expect)
	@sed -f tests/cases/spare_moved.sed $(ENGINE_LAYOUT)/6_detail_place.def > $(ENGINE_LAYOUT)/bad_spare_moved.def
	$(call run_bad_case,$(ENGINE_LAYOUT)/bad_spare_moved.def,flow/engine/settings.tcl,tests/cases/spare_moved.expect)
	@sed -f tests/cases/plain_flop.sed $(ENGINE_LAYOUT)/6_detail_place.def > $(ENGINE_LAYOUT)/bad_plain_flop.def
	$(call run_bad_case,$(ENGINE_LAYOUT)/bad_plain_flop.def,flow/engine/settings.tcl,tests/cases/plain_flop.expect)

floorplan-check: floorplan-check-cases floorplan-check-engine floorplan-check-tmu

# Engine flow and checks that every landing runs
engine-ci: engine-layout floorplan-check-cases floorplan-check-engine
