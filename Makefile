# Eresma-RMP

SHELL = /bin/bash
SIGNOFF ?= signoff
CONFIG = signoff/rmp.toml
PYTHON ?= python3

include flow/flow.mk
include model/model.mk
include scripts/respin_checks.mk
include eco/eco.mk
include formal/formal.mk

# The signed-off database is the ECO stage's result
FINAL_RESULTS = $(dir $(FLOW_RESULTS))eco
include flow/views.mk
include scripts/clock_analysis.mk

.PHONY: all ci bench coverage mutants early check-placed check-placed-bad scan-flush scan-flush-bad \
	reset-x reset-x-bad check-final check-final-bad clock-report clock-report-bad power-sources ir-quick \
	own-checks signoff signoff-base signoff-respin respin-checks ci-rtl ci-flow \
	scan-enable-report scan-enable-report-bad

all: finish

# Check the bench on the RTL
bench:
	@echo "make: lock, design and bench"
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j 8

# Measure line and branch coverage of the bench
coverage:
	@echo "make: coverage"
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage -j 8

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
	openroad -python -exit scripts/check_placed.py --odb $(FLOW_RESULTS)/3_place.odb

# Show the placed-design check failing on planted faults
check-placed-bad: place
	@echo "make: placed-design check on planted faults"
	openroad -python -exit tests/cases/check_placed_bad.py --odb $(FLOW_RESULTS)/3_place.odb

# Hold the routed design to the same targets, with its wires
check-final: eco
	@echo "make: final-design check"
	openroad -python -exit scripts/check_placed.py --odb $(FINAL_RESULTS)/6_final.odb --final

# Show the final-design check failing on planted faults
check-final-bad: eco
	@echo "make: final-design check on planted faults"
	openroad -python -exit tests/cases/check_placed_bad.py --odb $(FINAL_RESULTS)/6_final.odb --final --output build/check_final

# Report clock skew and insertion delay at each corner
clock-report: eco
	@echo "make: clock tree report"
	bash scripts/clock_report.sh --odb $(FINAL_RESULTS)/6_final.odb --spef $(FINAL_RESULTS)/6_final.spef

# Show the clock report failing on a database without a tree
clock-report-bad: place
	@echo "make: clock report on the placed database"
	bash tests/cases/clock_report_bad.sh $(FLOW_RESULTS)/3_place.odb

# Reset the final netlist from an unknown state
reset-x: eco
	@echo "make: gate-level reset"
	$(PYTHON) scripts/reset_x.py --odb $(FINAL_RESULTS)/6_final.odb

# Show the reset check failing on a flop without reset
reset-x-bad: eco
	@echo "make: gate-level reset on a planted fault"
	$(PYTHON) tests/cases/reset_x_bad.py --odb $(FINAL_RESULTS)/6_final.odb

# Shift a pattern through every scan chain of the final netlist
scan-flush: eco
	@echo "make: scan flush"
	$(PYTHON) scripts/scan_flush.py --odb $(FINAL_RESULTS)/6_final.odb

# Show the flush failing on broken chains
scan-flush-bad: eco
	@echo "make: scan flush on broken chains"
	$(PYTHON) tests/cases/scan_flush_bad.py --odb $(FINAL_RESULTS)/6_final.odb

# Report the scan enable tree at each corner
scan-enable-report: eco
	@echo "make: scan enable tree report"
	for corner in ss tt ff; do \
	  SCAN_ENABLE_DATABASE=$(FINAL_RESULTS)/6_final.odb SCAN_ENABLE_SPEF=$(FINAL_RESULTS)/6_final.spef \
	  SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_RESULT=build/scan_enable/report_$$corner.txt \
	  openroad -no_init -exit -threads 4 scripts/scan_enable_report.tcl || exit 1; done

# Show the scan enable report failing on a short period and a garbled SDC
scan-enable-report-bad: place
	@echo "make: scan enable report on planted faults"
	bash tests/cases/scan_enable_report_bad.sh $(FLOW_RESULTS)/3_place.odb

# Write the supply bumps of the floorplan for signoff/rmp.toml and signoff/rmp_respin.toml
# The node top has not placed its bumps yet. The committed sources stand on the largest pitch
# that kept the block within its share of the drop at every offset tried, at the worst of them.
BUMP_PITCH ?= 25.272
BUMP_VDD_X ?= 44.672
BUMP_VDD_Y ?= 19.4
BUMP_REASON ?= The largest pitch tried that keeps the block within its 1.5% at every offset, at the worst offset found (run ir-1).
power-sources: floorplan
	openroad -python -exit scripts/power_sources.py --odb $(FLOW_RESULTS)/2_floorplan.odb \
		--pitch $(BUMP_PITCH) --vdd-x $(BUMP_VDD_X) --vdd-y $(BUMP_VDD_Y) --reason "$(BUMP_REASON)" \
		--toml build/power_sources.toml --vsrc build/ir_quick/sources

# Estimate the static drop on the placed database, at the workload's power of the last sign-off
# (77.0 mW at TT, 45.1 mW of it in the banks)
ir-quick: place power-sources
	IR_DATABASE=$(FLOW_RESULTS)/3_place.odb IR_SOURCES=build/ir_quick/sources IR_SDC=constraints/rmp_func.sdc \
		IR_CELL_MW=31.9 IR_BANK_MW=2.82 IR_OUTPUT=build/ir_quick \
		openroad -no_init -exit -threads 4 scripts/ir_quick.tcl

# Run the project's own checks on the final database, each with its planted failure
own-checks: check-final check-final-bad clock-report clock-report-bad reset-x reset-x-bad scan-flush scan-flush-bad
	@echo "make: own checks passed"

# Rebuild everything and sign off both revisions
# The respin's two ECO steps run first, alone: their route check holds about 25 GB, and beside
# the base's sign-off it was killed for memory. The two sign-offs then run side by side.
# Each revision's sign-off runs beside its own checks, logged in build/own_checks.log and
# build/respin_checks.log. The target fails when any of them fails. Sign-off compares a release
# with the committed record, so a release is a second run once runs/signoff.csv is committed:
# make signoff SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 6
signoff:
	@$(MAKE) --no-print-directory respin-eco
	@$(MAKE) --no-print-directory -j 2 signoff-base signoff-respin

signoff-base: eco
	@echo "make: sign-off of the base, own checks in build/own_checks.log"
	@$(MAKE) --no-print-directory -k own-checks > build/own_checks.log 2>&1 & own_pid=$$!; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS); status=$$?; \
	wait $$own_pid; own=$$?; \
	grep -E "^(make|check_placed|clock_report|RESET|scan_flush|reset_x)" build/own_checks.log | grep -E "PASS|FAIL|passed|failed|Error" | tail -40; \
	echo "make: base own checks exit $$own, sign-off exit $$status"; \
	[ $$own -eq 0 ] && [ $$status -eq 0 ]

# The respin's checks: spare gates and clock wires per step (run by respin-eco, and the clock
# wires again here), layers below M1 against the base, and each check's planted failures. They
# read the built files and build nothing, since they run beside the respin's sign-off, which
# reads the same build.
respin-checks:
	$(MAKE) --no-print-directory gds-xor BASE_GDS=$(FINAL_RESULTS)/6_final.gds \
		RESPIN_GDS=$(RESPIN_SIGNOFF_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory clock-wires BASE_ODB=$(RESPIN_BASE_ODB) \
		HASH_ODB=$(RESPIN_HASH_RESULTS)/6_final.odb STRAY_ODB=$(RESPIN_SIGNOFF_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory gds-xor-bad respin-gates-bad
	$(MAKE) --no-print-directory clock-wires-bad BASE_ODB=$(RESPIN_BASE_ODB)
	@echo "make: respin checks passed"

signoff-respin: respin-eco
	@echo "make: sign-off of the respin, its checks in build/respin_checks.log"
	@$(MAKE) --no-print-directory respin-checks > build/respin_checks.log 2>&1 & own_pid=$$!; \
	$(SIGNOFF) run $(RESPIN_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS); status=$$?; \
	wait $$own_pid; own=$$?; \
	grep -E "^(make|gds_xor|respin_gates|clock_wires)|PASS|FAIL" build/respin_checks.log | tail -40; \
	echo "make: respin checks exit $$own, sign-off exit $$status"; \
	[ $$own -eq 0 ] && [ $$status -eq 0 ]

# The test command: RTL checks and the respin's bench beside the flow to placement
ci:
	@$(MAKE) --no-print-directory -j 2 ci-rtl ci-flow

# Each half runs its targets in order; the platform's makefile is not safe in parallel. The RTL
# half ends with the respin: its patched copy, the marker check's planted failures, and the lock,
# design and bench of both changes.
ci-rtl:
	@$(MAKE) -j1 --no-print-directory bench coverage mutants respin-ci

# The checks of the placed database only read it, so they run side by side, each one's output
# kept together.
ci-flow:
	@$(MAKE) -j1 --no-print-directory place
	@$(MAKE) -j4 -O --no-print-directory early check-placed check-placed-bad clock-report-bad
