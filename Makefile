# Eresma-RMP

SIGNOFF ?= signoff
CONFIG = signoff/rmp.toml
PYTHON ?= python3

include flow/flow.mk
include model/model.mk

.PHONY: all ci bench mutants early check-placed check-placed-bad scan-flush

all: place

# Check the bench on the RTL
bench:
	@echo "make: lock, design and bench"
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j 8

# Plant mutants in the RTL
mutants:
	@echo "make: mutants"
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants -j 8

# Judge constraints and taps on the placed database
early: place
	@echo "make: early sign-off on the placed database"
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j 8

# Hold the placed design to the floorplan and scan targets
check-placed: place
	@echo "make: placed-design check"
	openroad -python -exit scripts/check_placed.py

# Show the placed-design check failing on planted faults
check-placed-bad: place
	@echo "make: placed-design check on planted faults"
	openroad -python -exit tests/cases/check_placed_bad.py

# Shift a pattern through every scan chain
scan-flush: place
	@echo "make: scan flush"
	$(PYTHON) scripts/scan_flush.py

ci: bench mutants place early check-placed check-placed-bad
