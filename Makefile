BUILD ?= build
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
export PLATFORM_DIR THREADS

include tools/tools.mk

# the slice alone, and the top with the slice as a black box that rtl/sac_slice.v declares
SLICE_ONLY = $(wildcard rtl/sac_slice*.v) rtl/sac_sram_256x128.v rtl/sac_sram_64x28.v
SLICE_RTL ?= $(SLICE_ONLY) $(wildcard rtl/sac_clock_gate.v rtl/sac_sync.v)
TOP_RTL ?= $(filter-out $(SLICE_ONLY),$(wildcard rtl/*.v))

SLICE = $(BUILD)/sac_slice
TOP = $(BUILD)/sac_top
CONSTRAINTS = $(wildcard constraints/*.sdc)

# bench runs and the protocol models
SEED ?= 1
TEST ?= workload
SIM_FILES = model/sac_model.sv $(wildcard tb/sac_tb*.sv) $(wildcard rtl/*.v) $(wildcard tb/models/*.v) $(wildcard tb/cells/*.v)

.PHONY: sim model all slice top top-placed bump-sources signoff ci slice-ci check-floorplan check-floorplan-top equivalence early clean-slice clean-top FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: slice top

slice: $(SLICE)/final.gds $(SLICE)/sac_slice.lef $(SLICE)/sac_slice_SS.lib $(SLICE)/sac_slice_TT.lib \
  $(SLICE)/sac_slice_FF.lib

top: $(TOP)/final.gds

# the top through placement alone, as continuous integration runs it on the slice's placed views
top-placed: $(TOP)/5_detail_place.odb

# both levels to GDS, the sign-off command on each and the project's own checks; every part
# runs, and the target fails if any part did
signoff: slice top
	status=0; \
	signoff run signoff/sac_slice.toml -j 4 --record || status=1; \
	signoff run signoff/sac_top.toml -j 4 --record || status=1; \
	$(MAKE) -k own-checks netlist-checks || status=1; \
	exit $$status

# continuous integration, every step with its verdict
ci:
	BUILD=$(BUILD) THREADS=6 bash tests/ci.sh

slice-ci: $(SLICE)/4_global_place.odb

# content sums
# Each step depends on a sum of its source files, which is rewritten only when their content
# changes. A fresh checkout, whose files all have new dates, then rebuilds nothing unchanged.
SUMS = $(BUILD)/sums

define content
$(SUMS)/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content,slice_synth,$(SLICE_RTL) $(CONSTRAINTS) tools/synth.tcl))
$(eval $(call content,top_synth,$(TOP_RTL) rtl/sac_slice.v $(CONSTRAINTS) tools/synth.tcl))
# layout stages, each level with its own settings
define level_sums
$(eval $(call content,$(1)/floorplan,flow/floorplan_$(2).tcl flow/pins_$(2).tcl flow/load.tcl flow/$(2).tcl tools/layout_hooks.tcl))
$(eval $(call content,$(1)/power,flow/power_$(2).tcl flow/load.tcl flow/$(2).tcl tools/layout_hooks.tcl))
$(eval $(call content,$(1)/scan,flow/scan_swap.tcl flow/load.tcl flow/$(2).tcl tools/layout_hooks.tcl))
$(eval $(call content,$(1)/global_place,flow/global_place.tcl flow/scan_stitch.tcl flow/pins_$(2).tcl flow/load.tcl flow/$(2).tcl tools/layout_hooks.tcl))
$(eval $(call content,$(1)/detail_place,flow/detail_place.tcl flow/load.tcl flow/$(2).tcl tools/layout_hooks.tcl))
$(eval $(call content,$(1)/clock_tree,flow/clock_tree.tcl flow/load.tcl flow/$(2).tcl tools/layout_hooks.tcl))
$(eval $(call content,$(1)/route,flow/route.tcl flow/load.tcl flow/$(2).tcl tools/layout_hooks.tcl))
$(eval $(call content,$(1)/eco,flow/eco.tcl flow/load.tcl flow/$(2).tcl tools/layout_hooks.tcl))
$(eval $(call content,$(1)/final,flow/final.tcl flow/load.tcl flow/$(2).tcl tools/layout_hooks.tcl))
endef
$(eval $(call level_sums,sac_slice,slice))
$(eval $(call level_sums,sac_top,top))
$(eval $(call content,sac_slice/abstract,flow/abstract.tcl flow/pin_metal.py flow/load.tcl flow/slice.tcl))

# synthesis
$(SLICE)/synth.v: $(SUMS)/slice_synth.md5
	mkdir -p $(@D)
	$(SYNTHESIZE) sac_slice constraints/slice_func.sdc $(@D) "" $(SLICE_RTL) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack)" $(@D)/synth.log

$(TOP)/synth.v: $(SUMS)/top_synth.md5 $(SUMS)/slice_views.md5
	mkdir -p $(@D)
	BLOCK_VIEWS=$(SLICE) $(SYNTHESIZE) sac_top constraints/func.sdc $(@D) sac_slice $(TOP_RTL) rtl/sac_slice.v \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack)" $(@D)/synth.log

# layout stages
# Each stage reads the database of the one before it and writes its own database and DEF.
$(SLICE)/%: export DESIGN = sac_slice
$(SLICE)/%: export RESULTS = $(SLICE)
$(TOP)/%: export DESIGN = sac_top
$(TOP)/%: export RESULTS = $(TOP)
$(TOP)/%: export BLOCK_VIEWS = $(SLICE)

define stage
	$(LAYOUT) $(1) > $(@D)/$(basename $(@F)).log 2>&1 || (tail -20 $(@D)/$(basename $(@F)).log; exit 1)
endef

$(SLICE)/1_floorplan.odb: $(SLICE)/synth.v $(SUMS)/sac_slice/floorplan.md5
	$(call stage,flow/floorplan_slice.tcl)
$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(SUMS)/sac_top/floorplan.md5 $(SUMS)/slice_views.md5
	$(call stage,flow/floorplan_top.tcl)

$(SLICE)/2_power.odb: $(SLICE)/1_floorplan.odb $(SUMS)/sac_slice/power.md5
	$(call stage,flow/power_slice.tcl)
$(TOP)/2_power.odb: $(TOP)/1_floorplan.odb $(SUMS)/sac_top/power.md5
	$(call stage,flow/power_top.tcl)

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_power.odb $(SUMS)/%/scan.md5
	$(call stage,flow/scan_swap.tcl)
$(BUILD)/%/4_global_place.odb: $(BUILD)/%/3_scan.odb $(SUMS)/%/global_place.md5
	$(call stage,flow/global_place.tcl)
$(BUILD)/%/5_detail_place.odb: $(BUILD)/%/4_global_place.odb $(SUMS)/%/detail_place.md5
	$(call stage,flow/detail_place.tcl)
	grep -E "^(worst slack|tns)" $(@D)/5_detail_place.log

$(BUILD)/%/6_clock_tree.odb: $(BUILD)/%/5_detail_place.odb $(SUMS)/%/clock_tree.md5
	$(call stage,flow/clock_tree.tcl)
	grep -E "^(worst slack|tns)" $(@D)/6_clock_tree.log

$(BUILD)/%/7_route.odb: $(BUILD)/%/6_clock_tree.odb $(SUMS)/%/route.md5
	$(call stage,flow/route.tcl)
	grep -E "^(worst slack|tns)" $(@D)/7_route.log

# the ECO on the routed database, each corner in a session of its own: limits with the case
# analysis lifted, then hold and setup of the functional mode at SS and FF and of the scan mode
# at FF
define eco_stage
$$(BUILD)/%/8_eco_$(1).odb: $$(BUILD)/%/$(2).odb $$(SUMS)/%/eco.md5
	ECO_KIND=$(3) CORNER=$(4) ECO_FROM=$(2) ECO_STAGE=8_eco_$(1) $$(LAYOUT) flow/eco.tcl > $$(@D)/8_eco_$(1).log 2>&1 \
	  || (tail -20 $$(@D)/8_eco_$(1).log; exit 1)
	grep -E "^(worst slack|tns)" $$(@D)/8_eco_$(1).log
endef
$(eval $(call eco_stage,limits,7_route,limits,SS))
$(eval $(call eco_stage,SS,8_eco_limits,func,SS))
$(eval $(call eco_stage,FF,8_eco_SS,func,FF))
$(eval $(call eco_stage,scan,8_eco_FF,scan,FF))

$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef &: $(BUILD)/%/8_eco_scan.odb $(SUMS)/%/final.md5
	$(LAYOUT) flow/final.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; exit 1)
	grep -E "^(worst slack|tns)" $(@D)/final.log

# layouts merged into one GDS, the SRAMs as black boxes
PLATFORM_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PLATFORM_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAMS = fakeram_256x128 fakeram7_64x28 fakeram_256x64 fakeram7_64x256
STREAM = $(PYTHON_EXE) flow/stream.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --black-box $(SRAMS)

$(SLICE)/final.gds: $(SLICE)/final.def flow/stream.py
	$(STREAM) --def $< --out $@ --gds $(PLATFORM_GDS) \
	  --lef $(PLATFORM_LEF) $(foreach macro,fakeram_256x128 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)
$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds flow/stream.py
	$(STREAM) --def $< --out $@ --gds $(PLATFORM_GDS) $(SLICE)/final.gds \
	  --lef $(PLATFORM_LEF) $(foreach macro,fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef) $(SLICE)/sac_slice.lef

# the top's bumps as the drop analysis' sources in the sign-off configuration
bump-sources: $(TOP)/2_power.odb
	python3 flow/bump_sources.py $(TOP)/bump_feeds.csv signoff/sac_top.toml

# slice views for the top, one corner a session
# They come from the routed slice; a check of the top's placement alone may take them from the
# slice's placement (VIEW_STAGE=5_detail_place).
VIEW_STAGE ?= final
export VIEW_STAGE
$(SLICE)/sac_slice.lef $(SLICE)/sac_slice_SS.lib &: $(SLICE)/$(VIEW_STAGE).odb $(SUMS)/sac_slice/abstract.md5
	DESIGN=sac_slice RESULTS=$(SLICE) CORNER=SS $(LAYOUT) flow/abstract.tcl > $(SLICE)/abstract_SS.log 2>&1 \
	  || (tail -20 $(SLICE)/abstract_SS.log; exit 1)
	python3 flow/pin_metal.py --cuts $(SLICE)/sac_slice_edge_cuts.txt $(SLICE)/sac_slice_drawn.lef $(SLICE)/sac_slice.lef
$(SLICE)/sac_slice_TT.lib $(SLICE)/sac_slice_FF.lib: $(SLICE)/sac_slice_%.lib: $(SLICE)/$(VIEW_STAGE).odb $(SUMS)/sac_slice/abstract.md5
	DESIGN=sac_slice RESULTS=$(SLICE) CORNER=$* $(LAYOUT) flow/abstract.tcl > $(SLICE)/abstract_$*.log 2>&1 \
	  || (tail -20 $(SLICE)/abstract_$*.log; exit 1)

# The top follows the content of the slice's views, so views written again unchanged rebuild nothing.
SLICE_VIEWS = $(SLICE)/sac_slice.lef $(SLICE)/sac_slice_SS.lib $(SLICE)/sac_slice_TT.lib $(SLICE)/sac_slice_FF.lib
$(SUMS)/slice_views.md5: $(SLICE_VIEWS)
	@mkdir -p $(@D)
	@md5sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# checks
check-floorplan: $(SLICE)/4_global_place.odb
	DESIGN=sac_slice RESULTS=$(SLICE) STAGE=4_global_place $(LAYOUT) tests/check_floorplan.tcl

# The top is checked after legalization, since global placement may leave cells over the keep-out.
check-floorplan-top: $(TOP)/5_detail_place.odb
	DESIGN=sac_top RESULTS=$(TOP) BLOCK_VIEWS=$(SLICE) STAGE=5_detail_place $(LAYOUT) tests/check_floorplan.tcl

equivalence: $(SLICE)/4_global_place.odb
	RESULTS=$(SLICE) STAGE=4_global_place OUTPUT=$(SLICE)/4_global_place_equivalence.v $(EQUIVALENCE_NETLIST) \
	  > $(SLICE)/equivalence_netlist.log 2>&1
	$(EQUIVALENCE) sac_slice $(SLICE)/equivalence $(SLICE)/4_global_place_equivalence.v $(SLICE)/stages clk "" \
	  $(SLICE_RTL)

# constraints and taps of both levels before routing, by the sign-off configurations
# Both run on placed layouts, because the false path on the scan outputs in the functional
# modes matches a path only once the chains are stitched.
early: $(SLICE)/4_global_place.odb $(TOP)/4_global_place.odb
	signoff run signoff/sac_slice.toml --early $(SLICE)/4_global_place.def
	signoff run signoff/sac_top.toml --early $(TOP)/4_global_place.def

sim:
	$(SIMULATE) $(SIM_FILES) +test=$(TEST) $(PLUSARGS) +period_ns=1.0

model:
	$(MAKE) -C model/murphi


clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)

# the project's own checks of targets that sign-off leaves out
include tests/checks.mk
include tests/netlist.mk
