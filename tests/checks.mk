# targets that sign-off leaves out, on the final layouts of both levels
# CHECK_STAGE=5_detail_place takes the placed layouts instead, with estimated wires.

CHECK_STAGE ?= final
CHECKS ?= $(BUILD)/checks
CHECK_OUT = $(CHECKS)/$(CHECK_STAGE)
CHECK_MODES ?= func mbist jtag shift capture
CHECK_CONSTRAINTS ?= constraints
CHECK_CORNERS ?= SS FF
SKEW_SDC ?= $(CHECK_CONSTRAINTS)/func.sdc
# clk across both levels: each tree is built to 30 ps of skew, and the top's tree meets each
# slice's pin at the slice's own insertion (doc/plan.rst, Clocks)
SKEW_LIMIT_PS ?= 60
INSERTION_LIMIT_PS ?= 450
TCLSH ?= tclsh

CHECK_BLOCK_VIEWS ?= $(BUILD)/sac_slice
SLICE_DB ?= $(BUILD)/sac_slice/$(CHECK_STAGE).odb
TOP_DB ?= $(BUILD)/sac_top/$(CHECK_STAGE).odb
TOP_DEF ?= $(BUILD)/sac_top/$(CHECK_STAGE).def
BUMPS ?= $(BUILD)/sac_top/bumps.csv
SLICE_REPORT ?= build/signoff/sac_slice/report.json
TOP_REPORT ?= build/signoff/sac_top/report.json

CHECK_SCRIPTS = tests/checks/flat_load.tcl tests/checks/level_load.tcl flow/load.tcl flow/slice.tcl flow/top.tcl

# netlists and parasitics
# A routed level brings its own netlist and extracted parasitics. A placed one gets them here,
# with the placement estimate of its wires.
ifeq ($(CHECK_STAGE),final)
SLICE_CHECKED ?= $(BUILD)/sac_slice/final
TOP_CHECKED ?= $(BUILD)/sac_top/final
CHECK_CLOCKS ?= propagated
CHECK_ROUTED ?= 1
# the kit has one set of extraction rules, so both corners read the same parasitics
SPEF_SS = .spef
SPEF_FF = .spef
else
SPEF_SS = _SS.spef
SPEF_FF = _FF.spef
SLICE_CHECKED ?= $(CHECK_OUT)/sac_slice
TOP_CHECKED ?= $(CHECK_OUT)/sac_top
CHECK_CLOCKS ?= ideal
CHECK_ROUTED ?= 0

define placed_views
$(CHECK_OUT)/$(1).v $(CHECK_OUT)/$(1)_SS.spef &: $(2) tests/checks/placed_views.tcl flow/load.tcl flow/slice.tcl flow/top.tcl
	mkdir -p $$(@D)
	DESIGN=$(1) RESULTS=$(CHECK_OUT) BLOCK_VIEWS=$(CHECK_BLOCK_VIEWS) DATABASE=$(2) CORNER=SS OUTPUT=$(CHECK_OUT)/$(1) \
	  $(LAYOUT) tests/checks/placed_views.tcl > $(CHECK_OUT)/$(1)_SS.log 2>&1 || (tail -20 $(CHECK_OUT)/$(1)_SS.log; exit 1)
$(CHECK_OUT)/$(1)_FF.spef: $(2) tests/checks/placed_views.tcl flow/load.tcl flow/slice.tcl flow/top.tcl
	mkdir -p $$(@D)
	DESIGN=$(1) RESULTS=$(CHECK_OUT) BLOCK_VIEWS=$(CHECK_BLOCK_VIEWS) DATABASE=$(2) CORNER=FF OUTPUT=$(CHECK_OUT)/$(1) \
	  $(LAYOUT) tests/checks/placed_views.tcl > $(CHECK_OUT)/$(1)_FF.log 2>&1 || (tail -20 $(CHECK_OUT)/$(1)_FF.log; exit 1)
endef
$(eval $(call placed_views,sac_slice,$(SLICE_DB)))
$(eval $(call placed_views,sac_top,$(TOP_DB)))
endif

# One session of the flat design: script, result, corner, constraints, clocks.
define flat_session
	mkdir -p $(@D)
	DESIGN=sac_top RESULTS=$(@D) CORNER=$(3) SDC=$(4) CLOCKS=$(5) RESULT=$(2) \
	  TOP_NETLIST=$(TOP_CHECKED).v SLICE_NETLIST=$(SLICE_CHECKED).v \
	  TOP_SPEF=$(TOP_CHECKED)$(SPEF_$(3)) SLICE_SPEF=$(SLICE_CHECKED)$(SPEF_$(3)) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) \
	  $(LAYOUT) $(1) > $(basename $(2)).log 2>&1 || (tail -20 $(basename $(2)).log; exit 1)
endef

FLAT_INPUTS = $(TOP_CHECKED).v $(SLICE_CHECKED).v $(wildcard constraints/*.sdc) $(CHECK_SCRIPTS)

# flat timing, every mode at each corner, one session each
define flat_timing
$(CHECK_OUT)/flat/$(1)_$(2).txt: $(CHECK_CONSTRAINTS)/$(1).sdc $(TOP_CHECKED)$(SPEF_$(2)) $(SLICE_CHECKED)$(SPEF_$(2)) \
  $(FLAT_INPUTS) tests/checks/flat_timing.tcl FORCE
	$$(call flat_session,tests/checks/flat_timing.tcl,$$@,$(2),$(CHECK_CONSTRAINTS)/$(1).sdc,$(CHECK_CLOCKS))
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_timing,$(mode),$(corner)))))
FLAT_RESULTS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_OUT)/flat/$(mode)_$(corner).txt))

flat-timing: $(FLAT_RESULTS)
	$(TCLSH) tests/checks/flat_summary.tcl $^

define clock_skew
$(CHECK_OUT)/skew/$(1).txt: $(SKEW_SDC) $(TOP_CHECKED)$(SPEF_$(1)) $(SLICE_CHECKED)$(SPEF_$(1)) $(FLAT_INPUTS) \
  tests/checks/clock_skew.tcl FORCE
	$$(call flat_session,tests/checks/clock_skew.tcl,$$@,$(1),$(SKEW_SDC),propagated)
endef
$(foreach corner,$(CHECK_CORNERS),$(eval $(call clock_skew,$(corner))))

clock-skew: $(foreach corner,$(CHECK_CORNERS),$(CHECK_OUT)/skew/$(corner).txt)
	cat $^

# scan chains through both levels
$(CHECK_OUT)/chains.txt: $(TOP_CHECKED).v $(SLICE_CHECKED).v $(CHECK_SCRIPTS) tests/checks/chain_lengths.tcl FORCE
	$(call flat_session,tests/checks/chain_lengths.tcl,$@,SS,,)

chain-lengths: $(CHECK_OUT)/chains.txt
	cat $<

# floorplan and cell mix of each level's database
define level_session
	mkdir -p $(@D)
	DESIGN=$(2) RESULTS=$(@D) BLOCK_VIEWS=$(CHECK_BLOCK_VIEWS) DATABASE=$(3) ROUTED=$(CHECK_ROUTED) RESULT=$@ \
	  $(LAYOUT) $(1) > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)
endef

$(CHECK_OUT)/floorplan_sac_slice.txt: $(SLICE_DB) $(CHECK_SCRIPTS) tests/checks/floorplan_final.tcl FORCE
	$(call level_session,tests/checks/floorplan_final.tcl,sac_slice,$(SLICE_DB))
$(CHECK_OUT)/floorplan_sac_top.txt: $(TOP_DB) $(CHECK_SCRIPTS) tests/checks/floorplan_final.tcl FORCE
	$(call level_session,tests/checks/floorplan_final.tcl,sac_top,$(TOP_DB))

floorplan-final: $(CHECK_OUT)/floorplan_sac_slice.txt $(CHECK_OUT)/floorplan_sac_top.txt
	cat $^

$(CHECK_OUT)/cell_mix_sac_slice.txt: $(SLICE_DB) $(CHECK_SCRIPTS) tests/checks/cell_mix.tcl FORCE
	$(call level_session,tests/checks/cell_mix.tcl,sac_slice,$(SLICE_DB))
$(CHECK_OUT)/cell_mix_sac_top.txt: $(TOP_DB) $(CHECK_SCRIPTS) tests/checks/cell_mix.tcl FORCE
	$(call level_session,tests/checks/cell_mix.tcl,sac_top,$(TOP_DB))

cell-mix: $(CHECK_OUT)/cell_mix_sac_slice.txt $(CHECK_OUT)/cell_mix_sac_top.txt
	$(TCLSH) tests/checks/cell_mix_summary.tcl $^

# IR drop of both levels at 1.25 times the MBIST power, and the bumps lost to the keep-out
ir-split:
	$(TCLSH) tests/checks/ir_split.tcl $(SLICE_REPORT) $(TOP_REPORT) $(TOP_DEF) $(BUMPS)

own-checks: flat-timing clock-skew chain-lengths floorplan-final cell-mix ir-split

# Results are made anew on every call, since the limits and stage come from variables.
FORCE:

.PHONY: flat-timing clock-skew chain-lengths floorplan-final cell-mix ir-split own-checks FORCE

# each floorplan check on a bad top made from the given database, where it must fail
CASES_OUT = $(CHECKS)/cases
floorplan-cases: $(TOP_DB)
	mkdir -p $(CASES_OUT)
	DATABASE=$(TOP_DB) OUTPUT=$(CASES_OUT)/slice_gap.def $(LAYOUT) tests/cases/slice_gap.tcl > $(CASES_OUT)/slice_gap_make.log 2>&1
	bash tests/cases/expect_failure.sh "gaps from the slices to the keep-out .* at most 12" $(CASES_OUT)/slice_gap.log \
	  env DESIGN=sac_top RESULTS=$(CASES_OUT) BLOCK_VIEWS=$(CHECK_BLOCK_VIEWS) DATABASE=$(CASES_OUT)/slice_gap.def ROUTED=0 \
	  RESULT=$(CASES_OUT)/slice_gap.txt $(LAYOUT) tests/checks/floorplan_final.tcl
	DATABASE=$(TOP_DB) OUTPUT=$(CASES_OUT)/keep_out_wire.def $(LAYOUT) tests/cases/keep_out_wire.tcl > $(CASES_OUT)/keep_out_wire_make.log 2>&1
	bash tests/cases/expect_failure.sh "signal nets .* in the keep-out" $(CASES_OUT)/keep_out_wire.log \
	  env DESIGN=sac_top RESULTS=$(CASES_OUT) BLOCK_VIEWS=$(CHECK_BLOCK_VIEWS) DATABASE=$(CASES_OUT)/keep_out_wire.def ROUTED=0 \
	  RESULT=$(CASES_OUT)/keep_out_wire.txt $(LAYOUT) tests/checks/floorplan_final.tcl

# the skew check on the final layouts with a bound below their skew
skew-case:
	mkdir -p $(CASES_OUT)
	$(MAKE) --no-print-directory -f Makefile CHECKS=$(CASES_OUT)/skew SKEW_LIMIT_PS=20 CHECK_CORNERS=SS clock-skew \
	  > $(CASES_OUT)/skew_make.log 2>&1; status=$$?; \
	  bash tests/cases/expect_failure.sh "clk skew .* over 20 ps" $(CASES_OUT)/skew.log \
	    sh -c "cat $(CASES_OUT)/skew/$(CHECK_STAGE)/skew/SS.log; exit $$status"

# the floorplan check of the placed top with scan_en and scan_mode on the north edge
pin-case: $(TOP)/5_detail_place.odb
	mkdir -p $(CASES_OUT)
	DESIGN=sac_top RESULTS=$(TOP) BLOCK_VIEWS=$(CHECK_BLOCK_VIEWS) STAGE=5_detail_place \
	  OUTPUT=$(CASES_OUT)/scan_pins_north.def $(LAYOUT) tests/cases/scan_pins_north.tcl > $(CASES_OUT)/scan_pins_north_make.log 2>&1
	bash tests/cases/expect_failure.sh "scan_en off M7 between slices 1 and 2" $(CASES_OUT)/scan_pins_north.log \
	  env DESIGN=sac_top RESULTS=$(CASES_OUT) BLOCK_VIEWS=$(CHECK_BLOCK_VIEWS) STAGE=scan_pins_north \
	  $(LAYOUT) tests/check_floorplan.tcl

check-cases: floorplan-cases skew-case pin-case

.PHONY: floorplan-cases skew-case pin-case check-cases
