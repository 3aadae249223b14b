# gate-level checks of the netlists: scan shift, unknown outputs after reset, MBIST

BUILD ?= build
SEED ?= 1
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
export PYTHONDONTWRITEBYTECODE = 1
include tools/netlist.mk

NETSIM ?= $(BUILD)/netsim
NETLIST_TOP ?= $(BUILD)/sac_top/final.v
NETLIST_SLICE ?= $(BUILD)/sac_slice/final.v
NETLISTS = $(NETLIST_TOP) $(NETLIST_SLICE)

NETSIM_CELLS = $(NETSIM)/cells/asap7_cells.v
NETSIM_SRAMS = $(wildcard tb/models/*.v)
NETLIST_FILES = $(NETLISTS) $(NETSIM_SRAMS) $(NETSIM_CELLS)
RESET_RTL_FILES = $(wildcard rtl/*.v) $(NETSIM_SRAMS) $(wildcard tb/cells/*.v)
MBIST_BENCH = model/sac_model.sv $(wildcard tb/sac_tb*.sv) tests/netlist/mbist_result_monitor.sv
SLICE_LEVEL_RTL = $(filter-out $(wildcard rtl/sac_slice*.v) rtl/sac_sram_256x128.v rtl/sac_sram_64x28.v,\
  $(wildcard rtl/*.v))

# extra plusargs of the clean MBIST runs, and the runs to make
MBIST_PLUSARGS ?=
MBIST_RUNS ?= .

.PHONY: chain-descriptions scan-shift reset-unknown tap-sequence mbist-netlist netlist-checks netlist-cases netlist-placed netlists-present

netlist-checks: scan-shift reset-unknown tap-sequence mbist-netlist

# The netlists are looked for, not made, so that no check starts a layout run.
netlists-present:
	@for netlist in $(NETLISTS); do \
	  test -s $$netlist || { echo "netlist $$netlist is missing"; exit 1; }; \
	done

# kit cell models at every threshold
$(NETSIM_CELLS): tests/netlist/cell_library.py
	mkdir -p $(@D)
	python3 tests/netlist/cell_library.py $(PLATFORM_DIR)/verilog/stdcell $@

# chain descriptions of both levels for the hand-off, traced in the netlists
HANDOFF ?= $(BUILD)/views
CHAINS_TOP ?= $(HANDOFF)/sac_top_chains.txt
CHAINS_SLICE ?= $(HANDOFF)/sac_slice_chains.txt
SCAN_CHAINS = python3 tests/netlist/scan_chains.py $(addprefix --library ,$(NETSIM_CELLS) $(NETSIM_SRAMS))

chain-descriptions: netlists-present $(NETSIM_CELLS)
	mkdir -p $(HANDOFF) $(NETSIM)/scan
	$(SCAN_CHAINS) --top sac_slice --chains 4 --description $(HANDOFF)/sac_slice_chains.txt $(NETLIST_SLICE) \
	  > $(NETSIM)/scan/chains_slice.log 2>&1; status=$$?; cat $(NETSIM)/scan/chains_slice.log; exit $$status
	$(SCAN_CHAINS) --description $(HANDOFF)/sac_top_chains.txt $(NETLISTS) \
	  > $(NETSIM)/scan/chains.log 2>&1; status=$$?; cat $(NETSIM)/scan/chains.log; exit $$status

# a shift through all 16 chains that finds every cell at its place in the description
scan-shift: chain-descriptions
	python3 tests/netlist/scan_cells.py --slice-description $(CHAINS_SLICE) $(CHAINS_TOP) $(NETSIM)/scan/scan_cells.sv
	$(SIMULATE_NETLIST_TOP) scan_shift_tb tests/netlist/scan_shift_tb.sv $(NETSIM)/scan/scan_cells.sv $(NETLIST_FILES) \
	  > $(NETSIM)/scan/shift.log 2>&1 || (tail -30 $(NETSIM)/scan/shift.log; exit 1)
	grep -E "^chain|^SCAN" $(NETSIM)/scan/shift.log
	grep -q "^SCAN PASS" $(NETSIM)/scan/shift.log

# control outputs known after reset, in the RTL and in the flat netlist
reset-unknown: netlists-present $(NETSIM_CELLS)
	mkdir -p $(NETSIM)/reset
	$(SIMULATE_RTL_TOP) reset_tb tests/netlist/reset_tb.sv $(RESET_RTL_FILES) > $(NETSIM)/reset/rtl.log 2>&1 \
	  || (tail -30 $(NETSIM)/reset/rtl.log; exit 1)
	grep "^RESET PASS" $(NETSIM)/reset/rtl.log
	$(SIMULATE_NETLIST_TOP) reset_tb tests/netlist/reset_tb.sv $(NETLIST_FILES) > $(NETSIM)/reset/netlist.log 2>&1 \
	  || (tail -30 $(NETSIM)/reset/netlist.log; exit 1)
	grep "^RESET PASS" $(NETSIM)/reset/netlist.log

# TAP instructions, register lengths and the MBIST sequence with its cycle counts, in the RTL
# (with the controller's own clk count) and in the flat netlist
tap-sequence: netlists-present $(NETSIM_CELLS)
	mkdir -p $(NETSIM)/tap
	$(SIMULATE_RTL_TOP) tap_tb tests/netlist/tap_tb.sv tests/netlist/tap_cycles.sv $(RESET_RTL_FILES) \
	  > $(NETSIM)/tap/rtl.log 2>&1 || (grep -m 20 "TAP FAIL" $(NETSIM)/tap/rtl.log; tail -5 $(NETSIM)/tap/rtl.log; exit 1)
	grep -E "^FIGURE|^TAP" $(NETSIM)/tap/rtl.log | sort | uniq -c
	grep -q "^TAP PASS" $(NETSIM)/tap/rtl.log
	$(SIMULATE_NETLIST_TOP) tap_tb tests/netlist/tap_tb.sv $(NETLIST_FILES) \
	  > $(NETSIM)/tap/netlist.log 2>&1 || (grep -m 20 "TAP FAIL" $(NETSIM)/tap/netlist.log; tail -5 $(NETSIM)/tap/netlist.log; exit 1)
	grep -E "^FIGURE|^TAP" $(NETSIM)/tap/netlist.log
	grep -q "^TAP PASS" $(NETSIM)/tap/netlist.log

# the bench's MBIST run and one run with a fault in each macro, on the flat netlist and on
# the slice netlist inside the RTL top
mbist-netlist: netlists-present $(NETSIM_CELLS)
	mkdir -p $(NETSIM)/mbist
	python3 tests/netlist/mbist_runs.py --simulate "$(SIMULATE_NETLIST_TOP)" --level top --macros all \
	  --jobs $(NETSIM_JOBS) --logs $(NETSIM)/mbist/top --plusargs "$(MBIST_PLUSARGS)" \
	  --runs "$(MBIST_RUNS)" $(MBIST_BENCH) $(NETLIST_FILES)
	python3 tests/netlist/mbist_runs.py --simulate "$(SIMULATE_NETLIST_TOP)" --level slice --macros slices \
	  --jobs $(NETSIM_JOBS) --logs $(NETSIM)/mbist/slice --plusargs "$(MBIST_PLUSARGS)" \
	  --runs "$(MBIST_RUNS)" $(MBIST_BENCH) $(SLICE_LEVEL_RTL) $(NETLIST_SLICE) $(NETSIM_SRAMS) $(NETSIM_CELLS)

# each check on a bad input made from the given netlists, where it must fail
NETSIM_CASES = $(NETSIM)/cases
NETSIM_CASE = $(MAKE) --no-print-directory -f tests/netlist.mk NETSIM=$(NETSIM_CASES)/$(1) NETSIM_CELLS=$(NETSIM_CELLS) \
  HANDOFF=$(NETSIM_CASES)/$(1)/views NETLIST_TOP=$(2) NETLIST_SLICE=$(3)
NETSIM_EXPECT_FAILURE = bash tests/cases/expect_failure.sh

netlist-cases: netlists-present $(NETSIM_CELLS)
	mkdir -p $(NETSIM_CASES)
	python3 tests/cases/break_scan_chain.py --mode si $(NETLIST_SLICE) $(NETSIM_CASES)/slice_si_rewired.v
	$(NETSIM_EXPECT_FAILURE) "^SCAN CHAINS FAIL chain [0-9]+ after" $(NETSIM_CASES)/scan_si.log \
	  $(call NETSIM_CASE,scan_si,$(NETLIST_TOP),$(NETSIM_CASES)/slice_si_rewired.v) scan-shift
	python3 tests/cases/break_scan_chain.py --mode se $(NETLIST_SLICE) $(NETSIM_CASES)/slice_se_low.v
	$(NETSIM_EXPECT_FAILURE) "SCAN FAIL 4 of 16 chains do not shift" $(NETSIM_CASES)/scan_se.log \
	  $(call NETSIM_CASE,scan_se,$(NETLIST_TOP),$(NETSIM_CASES)/slice_se_low.v) scan-shift
	$(call NETSIM_CASE,scan_order,$(NETLIST_TOP),$(NETLIST_SLICE)) chain-descriptions > $(NETSIM_CASES)/scan_order_chains.log 2>&1 \
	  || (tail -20 $(NETSIM_CASES)/scan_order_chains.log; exit 1)
	python3 tests/cases/swap_chain_cells.py --chain 5 --position 300 $(NETSIM_CASES)/scan_order/views/sac_top_chains.txt \
	  $(NETSIM_CASES)/sac_top_chains_swapped.txt
	$(NETSIM_EXPECT_FAILURE) "^chain 5: position 30[01] holds" $(NETSIM_CASES)/scan_order.log \
	  $(call NETSIM_CASE,scan_order,$(NETLIST_TOP),$(NETLIST_SLICE)) scan-shift \
	  CHAINS_TOP=$(NETSIM_CASES)/sac_top_chains_swapped.txt
	python3 tests/cases/unreset_output.py --port apb_irq $(addprefix --library ,$(NETSIM_CELLS) $(NETSIM_SRAMS)) \
	  $(NETLIST_TOP) $(NETSIM_CASES)/top_irq_unreset.v
	$(NETSIM_EXPECT_FAILURE) "^unknown apb_irq" $(NETSIM_CASES)/reset.log \
	  $(call NETSIM_CASE,reset,$(NETSIM_CASES)/top_irq_unreset.v,$(NETLIST_SLICE)) reset-unknown
	$(NETSIM_EXPECT_FAILURE) "BENCH FAIL MBIST fail bit 1, expected 0" $(NETSIM_CASES)/mbist_fault.log \
	  $(call NETSIM_CASE,mbist_fault,$(NETLIST_TOP),$(NETLIST_SLICE)) mbist-netlist MBIST_RUNS=clean \
	  MBIST_PLUSARGS="+sram_fault=u_slice1.u_data.u_lane2 +sram_fault_addr=200"
	$(NETSIM_EXPECT_FAILURE) "^  TAP reads done 1 fail 1 macro 10 address 200, expected done 1 fail 0" \
	  $(NETSIM_CASES)/mbist_report.log $(call NETSIM_CASE,mbist_report,$(NETLIST_TOP),$(NETLIST_SLICE)) mbist-netlist \
	  MBIST_RUNS=clean MBIST_PLUSARGS="+sram_fault=u_slice1.u_data.u_lane2 +sram_fault_addr=200"
	python3 tests/cases/stuck_output.py --module sac_top --port jtag_tdo $(NETLIST_TOP) $(NETSIM_CASES)/top_tdo_low.v
	$(NETSIM_EXPECT_FAILURE) "^TAP FAIL IDCODE after trst_n reads 00000000" $(NETSIM_CASES)/tap.log \
	  $(call NETSIM_CASE,tap,$(NETSIM_CASES)/top_tdo_low.v,$(NETLIST_SLICE)) tap-sequence
	python3 tests/cases/stuck_output.py --port "bist_fail[3]" $(NETLIST_SLICE) $(NETSIM_CASES)/slice_bist_fail_low.v
	$(NETSIM_EXPECT_FAILURE) "macro03: FAIL|BENCH FAIL MBIST fail bit 0, expected 1" \
	  $(NETSIM_CASES)/mbist_stuck.log $(call NETSIM_CASE,mbist_stuck,$(NETLIST_TOP),$(NETSIM_CASES)/slice_bist_fail_low.v) \
	  mbist-netlist "MBIST_RUNS=clean|macro0[0-5]"

# netlists of the placed databases, for the checks before the final netlists exist
netlist-placed:
	mkdir -p $(NETSIM)/placed
	DESIGN=sac_slice RESULTS=$(NETSIM)/placed BLOCK_VIEWS=$(BUILD)/sac_slice \
	  DATABASE=$(BUILD)/sac_slice/5_detail_place.odb OUTPUT=$(NETSIM)/placed/sac_slice.v \
	  $(WRITE_NETLIST) > $(NETSIM)/placed/sac_slice.log 2>&1 || (tail -20 $(NETSIM)/placed/sac_slice.log; exit 1)
	DESIGN=sac_top RESULTS=$(NETSIM)/placed BLOCK_VIEWS=$(BUILD)/sac_slice \
	  DATABASE=$(BUILD)/sac_top/5_detail_place.odb OUTPUT=$(NETSIM)/placed/sac_top.v \
	  $(WRITE_NETLIST) > $(NETSIM)/placed/sac_top.log 2>&1 || (tail -20 $(NETSIM)/placed/sac_top.log; exit 1)
	@echo "run the checks with NETLIST_TOP=$(NETSIM)/placed/sac_top.v NETLIST_SLICE=$(NETSIM)/placed/sac_slice.v"
