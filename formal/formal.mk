# Proofs of equivalent mutants

FORMAL_DIR := formal
FORMAL_BUILD := build/formal

.PHONY: proofs proofs-bad

# Prove the mutants that change no output
# Entry 0 of a lane queue never needs its hold write in the data select, and the A1 slot lookup of the
# next group never meets the group in A2.
proofs:
	bash $(FORMAL_DIR)/prove.sh $(FORMAL_DIR)/lane_queue.sby rtl/rmp_lane_queue.sv \
		$(FORMAL_DIR)/lane_queue_hold.sed pass $(FORMAL_BUILD)/lane_queue_hold $(FORMAL_DIR)/lane_queue_miter.sv
	bash $(FORMAL_DIR)/prove.sh $(FORMAL_DIR)/agu.sby rtl/rmp_agu.sv \
		$(FORMAL_DIR)/agu_step_taken.sed pass $(FORMAL_BUILD)/agu_step_taken rtl/rmp_keep_buffer.sv
	@echo "make: proofs passed"

# Show each proof failing on a mutant that changes an output
proofs-bad:
	bash $(FORMAL_DIR)/prove.sh $(FORMAL_DIR)/lane_queue.sby rtl/rmp_lane_queue.sv \
		tests/cases/lane_queue_pop_bad.sed fail $(FORMAL_BUILD)/lane_queue_pop_bad $(FORMAL_DIR)/lane_queue_miter.sv
	bash $(FORMAL_DIR)/prove.sh $(FORMAL_DIR)/agu.sby rtl/rmp_agu.sv \
		tests/cases/agu_start_taken_bad.sed fail $(FORMAL_BUILD)/agu_start_taken_bad rtl/rmp_keep_buffer.sv
	@echo "make: planted faults found"
