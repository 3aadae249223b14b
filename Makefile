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
	$(MAKE) views || status=1; \
	$(MAKE) -k views-timing || status=1; \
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
# The sums leave out the files' paths, which change with BUILD.
SLICE_VIEWS = $(SLICE)/sac_slice.lef $(SLICE)/sac_slice_SS.lib $(SLICE)/sac_slice_TT.lib $(SLICE)/sac_slice_FF.lib
$(SUMS)/slice_views.md5: $(SLICE_VIEWS)
	@mkdir -p $(@D)
	@for file in $^; do md5sum < $$file; done > $@.new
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

# hand-off views
# Each level's views come from its final database into $(VIEWS)/<level>: the layout, the
# abstract, timing models at every corner, the netlist with its chains, the parasitics at SS and
# FF, and the constraints of every mode resolved at every corner, with the chain descriptions and
# the TAP description beside them. The slice's abstract and functional timing models are the ones
# that the top was built and signed off on.
VIEWS = $(BUILD)/views
VIEW_CORNERS = SS TT FF
SPEF_CORNERS = SS FF
VIEW_SCRIPTS = flow/load.tcl flow/slice.tcl flow/top.tcl

# The top's clocking changes with scan_mode (the clock mux gives the pclk domain clk, and the
# reset synchronizers are bypassed), so the model of the functional constraints leaves the APB
# ports, pclk and the resets wrong or untimed in the scan modes. A second model serves those,
# written from the shift constraints, which leave scan_en free and so time its tree as well as
# the chains and the functional paths.
TOP_MODEL_SDC = constraints/func.sdc
TOP_SCAN_MODEL_SDC = constraints/shift.sdc
TOP_SCAN_MODES = shift capture

# The slice's build models hold scan_en at 0 and have no arcs into its SE pins, so the top's
# scan model is written on slice models of its own, from the slice's shift constraints. The
# top's session reads them under the build models' names from a folder of copies.
SLICE_SCAN_MODEL_SDC = constraints/slice_shift.sdc
SCAN_VIEWS = $(VIEWS)/sac_slice/scan_views

# modes of a sign-off configuration, each as name:constraints
signoff_modes = $(shell $(PYTHON_EXE) -c 'import sys, tomllib; print(*(m["name"] + ":" + ",".join(m["sdc"]) for m in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' $(1))
mode_name = $(word 1,$(subst :, ,$(1)))
mode_files = $(subst $(comma), ,$(word 2,$(subst :, ,$(1))))
comma = ,
SLICE_MODES := $(call signoff_modes,signoff/sac_slice.toml)
TOP_MODES := $(call signoff_modes,signoff/sac_top.toml)

ifneq ($(filter views views-timing views-cases cases,$(MAKECMDGOALS)),)
ifneq ($(VIEW_STAGE),final)
$(error the hand-off views take the slice's views of its final layout, not of $(VIEW_STAGE))
endif
ifeq ($(SLICE_MODES),)
$(error no modes read from signoff/sac_slice.toml)
endif
ifeq ($(TOP_MODES),)
$(error no modes read from signoff/sac_top.toml)
endif
endif

# a level's build folder, which an ECO's views name in TOP
level_results = $(if $(filter sac_top,$(1)),$(TOP),$(SLICE))

# one session of flow/views.tcl: level, corner, SPEF, timing model, its constraints, abstract,
# log name, and the slice's views if not the build's
define view_session
	mkdir -p $(VIEWS)/$(1) $(VIEWS)/logs
	DESIGN=$(1) RESULTS=$(call level_results,$(1)) BLOCK_VIEWS=$(or $(8),$(SLICE)) CORNER=$(2) SPEF=$(3) LIBERTY=$(4) LIBERTY_SDC=$(5) \
	  ABSTRACT=$(6) $(LAYOUT) flow/views.tcl > $(VIEWS)/logs/$(7).log 2>&1 || (tail -20 $(VIEWS)/logs/$(7).log; exit 1)
endef

spef_at = $(if $(filter $(2),$(SPEF_CORNERS)),$(VIEWS)/$(1)/$(1)_$(2).spef)
abstract_at = $(if $(filter SS,$(1)),$(TOP)/sac_top_drawn.lef)
VIEW_INPUTS = $(VIEW_SCRIPTS) flow/views.tcl $(CONSTRAINTS)

define top_views
$(VIEWS)/sac_top/sac_top_$(1).lib $(call spef_at,sac_top,$(1)) $(call abstract_at,$(1)) &: $(TOP)/final.odb $(SLICE_VIEWS) \
  $(VIEW_INPUTS)
	$$(call view_session,sac_top,$(1),$(call spef_at,sac_top,$(1)),$(VIEWS)/sac_top/sac_top_$(1).lib,$(TOP_MODEL_SDC),$(call abstract_at,$(1)),sac_top_$(1))
$(VIEWS)/sac_top/sac_top_scan_$(1).lib: $(TOP)/final.odb $(SCAN_VIEWS)/sac_slice_$(1).lib $(SCAN_VIEWS)/sac_slice.lef \
  $(VIEW_INPUTS)
	$$(call view_session,sac_top,$(1),,$$@,$(TOP_SCAN_MODEL_SDC),,sac_top_scan_$(1),$(SCAN_VIEWS))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_views,$(corner))))

define slice_views
$(VIEWS)/sac_slice/sac_slice_scan_$(1).lib $(call spef_at,sac_slice,$(1)) &: $(SLICE)/final.odb $(VIEW_INPUTS)
	$$(call view_session,sac_slice,$(1),$(call spef_at,sac_slice,$(1)),$(VIEWS)/sac_slice/sac_slice_scan_$(1).lib,$(SLICE_SCAN_MODEL_SDC),,sac_slice_$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call slice_views,$(corner))))

$(VIEWS)/sac_top/sac_top.lef: $(TOP)/sac_top_drawn.lef flow/pin_metal.py
	python3 flow/pin_metal.py $< $@

# constraints of one mode at one corner: level, name:constraints, corner
define view_constraints
$(VIEWS)/$(1)/$(1)_$(call mode_name,$(2))_$(3).sdc: $(call level_results,$(1))/final.odb $(call level_results,$(1))/final.spef \
  $(if $(filter sac_top,$(1)),$(SLICE_VIEWS)) $(VIEW_SCRIPTS) flow/views_sdc.tcl $(CONSTRAINTS)
	mkdir -p $$(@D) $(VIEWS)/logs
	DESIGN=$(1) RESULTS=$(call level_results,$(1)) BLOCK_VIEWS=$(SLICE) CORNER=$(3) SDC="$(call mode_files,$(2))" OUTPUT=$$@ \
	  $$(LAYOUT) flow/views_sdc.tcl > $(VIEWS)/logs/$(1)_$(call mode_name,$(2))_$(3).log 2>&1 \
	  || (tail -20 $(VIEWS)/logs/$(1)_$(call mode_name,$(2))_$(3).log; exit 1)
endef
$(foreach mode,$(SLICE_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_constraints,sac_slice,$(mode),$(corner)))))
$(foreach mode,$(TOP_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_constraints,sac_top,$(mode),$(corner)))))

# layouts (the top's already holds the slices, merged by stream.py), netlists, the top's bumps
# and the slice's own views, as built
define view_copy
$(2): $(1)
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call view_copy,$(SLICE)/final.gds,$(VIEWS)/sac_slice/sac_slice.gds))
$(eval $(call view_copy,$(SLICE)/final.v,$(VIEWS)/sac_slice/sac_slice.v))
$(eval $(call view_copy,$(SLICE)/sac_slice.lef,$(VIEWS)/sac_slice/sac_slice.lef))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_copy,$(SLICE)/sac_slice_$(corner).lib,$(VIEWS)/sac_slice/sac_slice_$(corner).lib)))
$(eval $(call view_copy,$(TOP)/final.gds,$(VIEWS)/sac_top/sac_top.gds))
$(eval $(call view_copy,$(TOP)/final.v,$(VIEWS)/sac_top/sac_top.v))
$(eval $(call view_copy,$(TOP)/bumps.csv,$(VIEWS)/sac_top/sac_top_bumps.csv))
$(eval $(call view_copy,doc/tap_description.txt,$(VIEWS)/tap_description.txt))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_copy,$(VIEWS)/sac_slice/sac_slice_scan_$(corner).lib,$(SCAN_VIEWS)/sac_slice_$(corner).lib)))
$(eval $(call view_copy,$(SLICE)/sac_slice.lef,$(SCAN_VIEWS)/sac_slice.lef))

level_views = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
  $(foreach corner,$(SPEF_CORNERS),_$(corner).spef) \
  $(foreach mode,$(2),$(foreach corner,$(VIEW_CORNERS),_$(call mode_name,$(mode))_$(corner).sdc)))
SLICE_HANDOFF = $(call level_views,sac_slice,$(SLICE_MODES)) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sac_slice/sac_slice_scan_$(corner).lib)
TOP_HANDOFF = $(call level_views,sac_top,$(TOP_MODES)) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sac_top/sac_top_scan_$(corner).lib) \
  $(VIEWS)/sac_top/sac_top_bumps.csv

# The chain descriptions are traced in the hand-off netlists.
views: $(SLICE_HANDOFF) $(TOP_HANDOFF) $(VIEWS)/tap_description.txt
	$(MAKE) chain-descriptions HANDOFF=$(VIEWS) NETLIST_TOP=$(VIEWS)/sac_top/sac_top.v \
	  NETLIST_SLICE=$(VIEWS)/sac_slice/sac_slice.v
	@echo "views: $(words $^) files and two chain descriptions in $(VIEWS)"

# the top's timing models against flat timing at its ports, every mode at SS and FF, with the
# hand-off netlists and parasitics on the flat side
# The margin is derived in doc/integration.rst.
PORT_TIMING = $(VIEWS)/checks
PORT_TIMING_CORNERS = SS FF
PORT_TIMING_MARGIN_PS = 5
port_model = $(VIEWS)/sac_top/sac_top_$(if $(filter $(1),$(TOP_SCAN_MODES)),scan_)$(2).lib

# one side of the check: side, result, model, mode constraints, corner
define port_session
	mkdir -p $(dir $(2))
	DESIGN=sac_top RESULTS=$(dir $(2)) SIDE=$(1) RESULT=$(2) CORNER=$(5) SDC="$(4)" MODEL_LIBERTY=$(3) \
	  MODEL_LEF=$(VIEWS)/sac_top/sac_top.lef TOP_NETLIST=$(VIEWS)/sac_top/sac_top.v \
	  SLICE_NETLIST=$(VIEWS)/sac_slice/sac_slice.v TOP_SPEF=$(VIEWS)/sac_top/sac_top_$(5).spef \
	  SLICE_SPEF=$(VIEWS)/sac_slice/sac_slice_$(5).spef \
	  $(LAYOUT) tests/checks/port_timing.tcl > $(basename $(2)).log 2>&1 || (tail -20 $(basename $(2)).log; exit 1)
endef

PORT_TIMING_INPUTS = tests/checks/port_timing.tcl tests/checks/flat_load.tcl $(VIEW_SCRIPTS) $(CONSTRAINTS)
define port_timing
$(PORT_TIMING)/flat_$(call mode_name,$(1))_$(2).txt: $(VIEWS)/sac_top/sac_top.v $(VIEWS)/sac_slice/sac_slice.v \
  $(VIEWS)/sac_top/sac_top_$(2).spef $(VIEWS)/sac_slice/sac_slice_$(2).spef $(PORT_TIMING_INPUTS)
	$$(call port_session,flat,$$@,,$(call mode_files,$(1)),$(2))
$(PORT_TIMING)/model_$(call mode_name,$(1))_$(2).txt: $(call port_model,$(call mode_name,$(1)),$(2)) \
  $(VIEWS)/sac_top/sac_top.lef $(VIEWS)/sac_top/sac_top.v $(PORT_TIMING_INPUTS)
	$$(call port_session,model,$$@,$(call port_model,$(call mode_name,$(1)),$(2)),$(call mode_files,$(1)),$(2))
endef
$(foreach mode,$(TOP_MODES),$(foreach corner,$(PORT_TIMING_CORNERS),$(eval $(call port_timing,$(mode),$(corner)))))
PORT_TIMING_RESULTS = $(foreach mode,$(TOP_MODES),$(foreach corner,$(PORT_TIMING_CORNERS),\
  $(foreach side,flat model,$(PORT_TIMING)/$(side)_$(call mode_name,$(mode))_$(corner).txt)))

views-timing: $(PORT_TIMING_RESULTS)
	$(TCLSH) tests/checks/port_timing_summary.tcl $(PORT_TIMING_MARGIN_PS) $^

# the check where it must fail: on a model with one output's clock-to-output arcs 50 ps late,
# and on a scan model written on the slice's functional models, which lacks the slices' SE pins
PORT_TIMING_CASES = $(PORT_TIMING)/cases
views-cases: $(PORT_TIMING)/flat_func_SS.txt $(PORT_TIMING)/flat_shift_SS.txt $(VIEWS)/sac_top/sac_top_SS.lib \
  $(VIEWS)/sac_top/sac_top.lef $(VIEWS)/sac_top/sac_top.v $(TOP)/final.odb $(SLICE_VIEWS) $(VIEW_INPUTS) \
  $(PORT_TIMING_INPUTS) tests/cases/late_model_arc.py
	mkdir -p $(PORT_TIMING_CASES)
	python3 tests/cases/late_model_arc.py --pin ctx_valid --delay 50 $(VIEWS)/sac_top/sac_top_SS.lib \
	  $(PORT_TIMING_CASES)/sac_top_SS.lib
	$(call port_session,model,$(PORT_TIMING_CASES)/model_func_SS.txt,$(PORT_TIMING_CASES)/sac_top_SS.lib,constraints/func.sdc,SS)
	bash tests/cases/expect_failure.sh "ctx_valid (setup|hold) [-+]" $(PORT_TIMING_CASES)/late_arc.log \
	  $(TCLSH) tests/checks/port_timing_summary.tcl $(PORT_TIMING_MARGIN_PS) $(PORT_TIMING)/flat_func_SS.txt \
	  $(PORT_TIMING_CASES)/model_func_SS.txt

	$(call view_session,sac_top,SS,,$(PORT_TIMING_CASES)/sac_top_scan_SS.lib,$(TOP_SCAN_MODEL_SDC),,cases_sac_top_scan_SS)
	$(call port_session,model,$(PORT_TIMING_CASES)/model_shift_SS.txt,$(PORT_TIMING_CASES)/sac_top_scan_SS.lib,constraints/shift.sdc,SS)
	bash tests/cases/expect_failure.sh "scan_en setup [-+]" $(PORT_TIMING_CASES)/scan_functional_slice.log \
	  $(TCLSH) tests/checks/port_timing_summary.tcl $(PORT_TIMING_MARGIN_PS) $(PORT_TIMING)/flat_shift_SS.txt \
	  $(PORT_TIMING_CASES)/model_shift_SS.txt

.PHONY: views views-timing views-cases

# pictures of the routed layouts
PICTURE = QT_QPA_PLATFORM=offscreen EXTRA_LEF=$(SLICE)/sac_slice.lef $(PYTHON_EXE) flow/picture.py

pictures: $(TOP)/final.def $(SLICE)/final.def
	mkdir -p $(BUILD)/pictures
	DEF=$(TOP)/final.def PNG=$(BUILD)/pictures/top_routed.png $(PICTURE)
	DEF=$(SLICE)/final.def PNG=$(BUILD)/pictures/slice_routed.png $(PICTURE)

.PHONY: pictures

# the project's own checks of targets that sign-off leaves out
include tests/checks.mk
include tests/netlist.mk

# every check of the project on its bad cases
cases: check-cases netlist-cases views-cases

.PHONY: cases
