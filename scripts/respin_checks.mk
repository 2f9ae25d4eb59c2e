# Metal-only respin checks: layers below M1, clock wires and the spare gates each ECO step takes

RESPIN_CHECKS_WORK ?= build/respin_checks
PYTHON_EXE ?= python3
BASE_GDS ?= build/flow/results/asap7/rmp/base/6_final.gds
RESPIN_GDS ?=
BASE_ODB ?= build/flow/results/asap7/rmp/base/6_final.odb
HASH_ODB ?=
STRAY_ODB ?=
GDS_TOP ?= rmp

.PHONY: gds-xor gds-xor-bad respin-gates respin-gates-bad clock-wires clock-wires-bad

# XOR the layers below M1 of the base and the respin GDS
gds-xor:
	@test -n "$(RESPIN_GDS)" || { echo "make: give RESPIN_GDS=<respin>.gds (and BASE_GDS)"; exit 1; }
	@echo "make: layers below M1, $(BASE_GDS) against $(RESPIN_GDS)"
	$(PYTHON_EXE) scripts/gds_xor.py $(BASE_GDS) $(RESPIN_GDS) --top $(GDS_TOP)

# Show the XOR failing on a shifted gate shape
gds-xor-bad:
	@echo "make: layers below M1 on built GDS pairs"
	$(PYTHON_EXE) tests/cases/gds_xor_bad.py --work $(RESPIN_CHECKS_WORK)/gds_xor_bad

# Count the spare gates each ECO step takes, hash then stray
respin-gates:
	@test -n "$(HASH_ODB)$(STRAY_ODB)" || { echo "make: give HASH_ODB=<step>.odb and/or STRAY_ODB=<step>.odb (and BASE_ODB)"; exit 1; }
	@echo "make: respin gates from $(BASE_ODB)"
	openroad -python -exit -no_splash scripts/respin_gates.py --base $(BASE_ODB) \
		$(if $(HASH_ODB),--step hash=$(HASH_ODB)) $(if $(STRAY_ODB),--step stray=$(STRAY_ODB))

# Show the count failing on built databases with planted faults
respin-gates-bad:
	@echo "make: respin gates on built databases"
	openroad -python -exit -no_splash tests/cases/respin_gates_bad.py --work $(RESPIN_CHECKS_WORK)/respin_gates_bad

# Compare every clock net's wires and vias of each ECO step with the base's
clock-wires:
	@test -n "$(HASH_ODB)$(STRAY_ODB)" || { echo "make: give HASH_ODB=<step>.odb and/or STRAY_ODB=<step>.odb (and BASE_ODB)"; exit 1; }
	@echo "make: clock wires against $(BASE_ODB)"
	openroad -python -exit -no_splash scripts/clock_wires.py --base $(BASE_ODB) \
		$(if $(HASH_ODB),--step hash=$(HASH_ODB)) $(if $(STRAY_ODB),--step stray=$(STRAY_ODB))

# Show the comparison failing on copies of the base with changed clock wires
clock-wires-bad:
	@echo "make: clock wires on edited copies of $(BASE_ODB)"
	openroad -python -exit -no_splash tests/cases/clock_wires_bad.py --odb $(BASE_ODB) \
		--work $(RESPIN_CHECKS_WORK)/clock_wires_bad
