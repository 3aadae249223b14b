BUILD ?= ../../build/murphi
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 2
TIME_LIMIT ?= 300

# sed expressions that change one constant, or drop the liveness property
set = -e 's/^  $(1): .*;/  $(1): $(2);/'
no_liveness = -e '/^liveness/,$$d'

PASS_RUNS = messages messages_wide pipeline pipeline_counter
FAIL_RUNS = messages_dr2 messages_dr7 pipeline_dr1 pipeline_dr1_data pipeline_dr2 \
	messages_park_rows messages_probe_wb messages_slice_error messages_probe_slot \
	messages_retry_busy pipeline_probe_edge

.PHONY: all check faults clean $(PASS_RUNS) $(FAIL_RUNS)
.SECONDARY:

all: check faults

check: $(PASS_RUNS)

faults: $(FAIL_RUNS)

$(BUILD):
	mkdir -p $@

# model variants

$(BUILD)/messages.m: sac_messages.m | $(BUILD)
	cp $< $@

$(BUILD)/messages_wide.m: sac_messages.m | $(BUILD)
	sed $(call set,OUT_MAX,3) $(no_liveness) $< > $@

$(BUILD)/pipeline.m: sac_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_counter.m: sac_pipeline.m | $(BUILD)
	sed $(call set,CTR_MAX,2) $(call set,DOORBELLS,0) $(no_liveness) $< > $@

$(BUILD)/messages_dr2.m: sac_messages.m | $(BUILD)
	sed $(call set,FAULT_DR2,true) $(no_liveness) $< > $@

$(BUILD)/messages_dr7.m: sac_messages.m | $(BUILD)
	sed $(call set,FAULT_DR7,true) $(no_liveness) $< > $@

$(BUILD)/pipeline_dr1.m: sac_pipeline.m | $(BUILD)
	sed $(call set,FAULT_DR1,true) $(no_liveness) $< > $@

$(BUILD)/pipeline_dr1_data.m: sac_pipeline.m | $(BUILD)
	sed $(call set,FAULT_DR1,true) $(call set,TAG_PORT_CHECK,false) $(no_liveness) $< > $@

$(BUILD)/pipeline_dr2.m: sac_pipeline.m | $(BUILD)
	sed $(call set,FAULT_DR2,true) $(no_liveness) $< > $@

$(BUILD)/messages_park_rows.m: sac_messages.m | $(BUILD)
	sed $(call set,WRITTEN_PARK_ROWS,true) $(call set,OUT_MAX,3) $(no_liveness) $< > $@

$(BUILD)/messages_probe_wb.m: sac_messages.m | $(BUILD)
	sed $(call set,WRITTEN_PROBE_WB,true) $(no_liveness) $< > $@

$(BUILD)/messages_slice_error.m: sac_messages.m | $(BUILD)
	sed $(call set,WRITTEN_SLICE_ERROR,true) $(no_liveness) $< > $@

$(BUILD)/messages_probe_slot.m: sac_messages.m | $(BUILD)
	sed $(call set,WRITTEN_PROBE_SLOT,true) $(call set,SLOTS,1) $(no_liveness) $< > $@

$(BUILD)/messages_retry_busy.m: sac_messages.m | $(BUILD)
	sed $(call set,WRITTEN_RETRY_BUSY,true) $(no_liveness) $< > $@

$(BUILD)/pipeline_probe_edge.m: sac_pipeline.m | $(BUILD)
	sed $(call set,WRITTEN_PROBE_EDGE,true) $(no_liveness) $< > $@

# verifiers; a fault run uses one thread, so that it stops on the same counterexample every time

$(FAIL_RUNS:%=$(BUILD)/%.c): THREADS = 1

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a passing run must end without error inside the time limit

$(PASS_RUNS): %: $(BUILD)/%.bin
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -h 'states,' $(BUILD)/$@.log | tail -1 | sed 's/^[[:space:]]*/$@: /'; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL (exit $$status, see $(BUILD)/$@.log)"; exit 1; fi; \
	echo "$@: PASS"

# a fault run must stop on its own counterexample inside the time limit

expect_messages_dr2 = responses of one SA out of lookup order
expect_messages_dr7 = invalidate completes before memory holds the context
expect_pipeline_dr1 = two uses of the tag SRAM at one edge
expect_pipeline_dr1_data = hit returns another SA's context
expect_pipeline_dr2 = deadlock
expect_messages_park_rows = no park row for a parked request
expect_messages_probe_wb = no fetch while the write-back is unacknowledged
expect_messages_slice_error = responses of one SA out of lookup order
expect_messages_probe_slot = miss finds no free fetch slot
expect_messages_retry_busy = deadlock
expect_pipeline_probe_edge = miss finds no free fetch slot

$(FAIL_RUNS): %: $(BUILD)/%.bin
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "$@: FAIL (no counterexample, exit $$status)"; exit 1; fi; \
	if ! grep -q "$(expect_$@)" $(BUILD)/$@.log; then echo "$@: FAIL (other error, see $(BUILD)/$@.log)"; exit 1; fi; \
	echo "$@: counterexample as expected ($(expect_$@))"

clean:
	rm -rf $(BUILD)
