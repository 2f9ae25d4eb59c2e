# Proofs of equivalent mutants

FORMAL_DIR := formal
FORMAL_BUILD := build/formal
RETURN_LANE_FILES := $(FORMAL_DIR)/return_lane_miter.sv $(FORMAL_DIR)/return_lane_watch_miter.sv \
	rtl/rmp_drain.sv rtl/rmp_gated_register.sv rtl/rmp_bank.sv rtl/rmp_clock_gate.sv model/fakeregfile_64x64.sv

.PHONY: proofs proofs-bad

# Prove the mutants that change no output that is valid
# Entry 0 of a lane queue never needs its hold write in the data select, and the A1 slot lookup of the
# next group never meets the group in A2. The APB read data that a pclk reset leaves in place never
# reaches apb_rdata with apb_ready, from a start of zeros or from any power-up state after the reset.
# Lane 0's high bank read one edge early returns the same word unless a second reply is written in
# the cycle before the drain reads its odd group, and then the word of the reply before it, which
# the interface allows. That proof runs as 16 slices of 4 bits and one watched slot, 4 at a time.
proofs:
	bash $(FORMAL_DIR)/prove.sh $(FORMAL_DIR)/lane_queue.sby rtl/rmp_lane_queue.sv \
		$(FORMAL_DIR)/lane_queue_hold.sed pass $(FORMAL_BUILD)/lane_queue_hold $(FORMAL_DIR)/lane_queue_miter.sv
	bash $(FORMAL_DIR)/prove.sh $(FORMAL_DIR)/agu.sby rtl/rmp_agu.sv \
		$(FORMAL_DIR)/agu_step_taken.sed pass $(FORMAL_BUILD)/agu_step_taken rtl/rmp_keep_buffer.sv \
		$(FORMAL_DIR)/gated_register.sv
	bash $(FORMAL_DIR)/prove.sh $(FORMAL_DIR)/apb.sby rtl/rmp_apb.sv \
		$(FORMAL_DIR)/apb_reset_hold.sed pass $(FORMAL_BUILD)/apb_reset_hold $(FORMAL_DIR)/apb_miter.sv rtl/rmp_sync.sv
	bash $(FORMAL_DIR)/prove.sh $(FORMAL_DIR)/apb_power_up.sby rtl/rmp_apb.sv \
		$(FORMAL_DIR)/apb_reset_hold.sed pass $(FORMAL_BUILD)/apb_reset_hold_power_up $(FORMAL_DIR)/apb_miter.sv rtl/rmp_sync.sv
	bash $(FORMAL_DIR)/prove.sh $(FORMAL_DIR)/return_lane.sby rtl/rmp_return_lane.sv \
		$(FORMAL_DIR)/return_lane_read_high.sed pass $(FORMAL_BUILD)/return_lane_read_high $(RETURN_LANE_FILES)
	@echo "make: proofs passed"

# Show each proof failing on a mutant that changes an output
proofs-bad:
	bash $(FORMAL_DIR)/prove.sh $(FORMAL_DIR)/lane_queue.sby rtl/rmp_lane_queue.sv \
		tests/cases/lane_queue_pop_bad.sed fail $(FORMAL_BUILD)/lane_queue_pop_bad $(FORMAL_DIR)/lane_queue_miter.sv
	bash $(FORMAL_DIR)/prove.sh $(FORMAL_DIR)/agu.sby rtl/rmp_agu.sv \
		tests/cases/agu_start_taken_bad.sed fail $(FORMAL_BUILD)/agu_start_taken_bad rtl/rmp_keep_buffer.sv \
		$(FORMAL_DIR)/gated_register.sv
	bash $(FORMAL_DIR)/prove.sh $(FORMAL_DIR)/apb.sby rtl/rmp_apb.sv \
		tests/cases/apb_capture_bad.sed fail $(FORMAL_BUILD)/apb_capture_bad $(FORMAL_DIR)/apb_miter.sv rtl/rmp_sync.sv
	bash $(FORMAL_DIR)/prove.sh $(FORMAL_DIR)/apb_power_up.sby rtl/rmp_apb.sv \
		tests/cases/apb_capture_bad.sed fail $(FORMAL_BUILD)/apb_capture_bad_power_up $(FORMAL_DIR)/apb_miter.sv rtl/rmp_sync.sv
	bash $(FORMAL_DIR)/prove.sh $(FORMAL_DIR)/return_lane.sby rtl/rmp_return_lane.sv \
		tests/cases/return_lane_read_low_bad.sed fail $(FORMAL_BUILD)/return_lane_read_low_bad $(RETURN_LANE_FILES)
	@echo "make: planted faults found"
