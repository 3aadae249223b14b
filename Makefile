BUILD ?= build
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

include tools/tools.mk

# the slice alone, and the top with the slice as a black box that rtl/sac_slice.v declares
SLICE_ONLY = $(wildcard rtl/sac_slice*.v) rtl/sac_sram_256x128.v rtl/sac_sram_64x28.v
SLICE_RTL ?= $(SLICE_ONLY) $(wildcard rtl/sac_clock_gate.v rtl/sac_sync.v)
TOP_RTL ?= $(filter-out $(SLICE_ONLY),$(wildcard rtl/*.v))

SLICE = $(BUILD)/sac_slice
TOP = $(BUILD)/sac_top
CONSTRAINTS = $(wildcard constraints/*.sdc)
FLOW_COMMON = flow/load.tcl flow/slice.tcl flow/top.tcl

# bench runs and the protocol models
SEED ?= 1
TEST ?= workload
SIM_FILES = model/sac_model.sv $(wildcard tb/sac_tb*.sv) $(wildcard rtl/*.v) $(wildcard tb/models/*.v) $(wildcard tb/cells/*.v)

.PHONY: sim model route-trial all slice top ci slice-ci check-floorplan check-floorplan-top equivalence early clean-slice clean-top FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: slice top

slice: $(SLICE)/5_detail_place.odb $(SLICE)/sac_slice.lef $(SLICE)/sac_slice_SS.lib $(SLICE)/sac_slice_TT.lib \
  $(SLICE)/sac_slice_FF.lib

top: $(TOP)/5_detail_place.odb

# continuous integration, every step with its verdict
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) bash tests/ci.sh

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
$(eval $(call content,floorplan_slice,flow/floorplan_slice.tcl flow/pins_slice.tcl $(FLOW_COMMON)))
$(eval $(call content,floorplan_top,flow/floorplan_top.tcl flow/pins_top.tcl $(FLOW_COMMON)))
$(eval $(call content,power_slice,flow/power_slice.tcl $(FLOW_COMMON)))
$(eval $(call content,power_top,flow/power_top.tcl $(FLOW_COMMON)))
$(eval $(call content,scan,flow/scan_swap.tcl $(FLOW_COMMON)))
$(eval $(call content,global_place,flow/global_place.tcl flow/scan_stitch.tcl flow/pins_slice.tcl flow/pins_top.tcl $(FLOW_COMMON)))
$(eval $(call content,detail_place,flow/detail_place.tcl $(FLOW_COMMON)))
$(eval $(call content,abstract,flow/abstract.tcl $(FLOW_COMMON)))

# synthesis
$(SLICE)/synth.v: $(SUMS)/slice_synth.md5
	mkdir -p $(@D)
	$(SYNTHESIZE) sac_slice constraints/slice_func.sdc $(@D) "" $(SLICE_RTL) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack)" $(@D)/synth.log

$(TOP)/synth.v: $(SUMS)/top_synth.md5 $(SLICE)/sac_slice_SS.lib
	mkdir -p $(@D)
	BLOCK_VIEWS=$(SLICE) $(SYNTHESIZE) sac_top constraints/func.sdc $(@D) sac_slice $(TOP_RTL) rtl/sac_slice.v \
	  > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack)" $(@D)/synth.log

# layout stages
# Each stage reads the database of the one before it and writes its own database and DEF.
$(SLICE)/%.odb: export DESIGN = sac_slice
$(SLICE)/%.odb: export RESULTS = $(SLICE)
$(TOP)/%.odb: export DESIGN = sac_top
$(TOP)/%.odb: export RESULTS = $(TOP)
$(TOP)/%.odb: export BLOCK_VIEWS = $(SLICE)

define stage
	$(LAYOUT) $(1) > $(@D)/$(basename $(@F)).log 2>&1 || (tail -20 $(@D)/$(basename $(@F)).log; exit 1)
endef

$(SLICE)/1_floorplan.odb: $(SLICE)/synth.v $(SUMS)/floorplan_slice.md5
	$(call stage,flow/floorplan_slice.tcl)
$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(SUMS)/floorplan_top.md5 $(SLICE)/sac_slice.lef $(SLICE)/sac_slice_SS.lib
	$(call stage,flow/floorplan_top.tcl)

$(SLICE)/2_power.odb: $(SLICE)/1_floorplan.odb $(SUMS)/power_slice.md5
	$(call stage,flow/power_slice.tcl)
$(TOP)/2_power.odb: $(TOP)/1_floorplan.odb $(SUMS)/power_top.md5
	$(call stage,flow/power_top.tcl)

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_power.odb $(SUMS)/scan.md5
	$(call stage,flow/scan_swap.tcl)
$(BUILD)/%/4_global_place.odb: $(BUILD)/%/3_scan.odb $(SUMS)/global_place.md5
	$(call stage,flow/global_place.tcl)
$(BUILD)/%/5_detail_place.odb: $(BUILD)/%/4_global_place.odb $(SUMS)/detail_place.md5
	$(call stage,flow/detail_place.tcl)
	grep -E "^(worst slack|tns)" $(@D)/5_detail_place.log

# slice views for the top, one corner a session
$(SLICE)/sac_slice.lef $(SLICE)/sac_slice_SS.lib &: $(SLICE)/5_detail_place.odb $(SUMS)/abstract.md5
	DESIGN=sac_slice RESULTS=$(SLICE) CORNER=SS $(LAYOUT) flow/abstract.tcl > $(SLICE)/abstract_SS.log 2>&1 \
	  || (tail -20 $(SLICE)/abstract_SS.log; exit 1)
$(SLICE)/sac_slice_TT.lib $(SLICE)/sac_slice_FF.lib: $(SLICE)/sac_slice_%.lib: $(SLICE)/5_detail_place.odb $(SUMS)/abstract.md5
	DESIGN=sac_slice RESULTS=$(SLICE) CORNER=$* $(LAYOUT) flow/abstract.tcl > $(SLICE)/abstract_$*.log 2>&1 \
	  || (tail -20 $(SLICE)/abstract_$*.log; exit 1)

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

# the top's global route, a trial before the clock tree
$(TOP)/6_global_route.odb: $(TOP)/5_detail_place.odb flow/global_route.tcl $(FLOW_COMMON)
	$(call stage,flow/global_route.tcl)

route-trial: $(TOP)/6_global_route.odb

clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)
