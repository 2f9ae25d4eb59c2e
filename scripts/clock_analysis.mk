# Eresma-RMP clock and placement reports

PORT_LATENCY_ODB ?= $(FINAL_RESULTS)/6_final.odb
PORT_LATENCY_PARASITICS ?= build/signoff/rmp/parasitics
PORT_LATENCY_SPEF_SS ?= $(PORT_LATENCY_PARASITICS)/SS.spef
PORT_LATENCY_SPEF_TT ?= $(PORT_LATENCY_PARASITICS)/TT.spef
PORT_LATENCY_SPEF_FF ?= $(PORT_LATENCY_PARASITICS)/FF.spef
PORT_LATENCY_OUTPUT ?= build/port_latency/base.txt
PORT_LATENCY_CONFIG ?= signoff/rmp.toml
PORT_LATENCY_JOBS ?= 1
PORT_LATENCY_BASE ?= build/port_latency/base.txt
PORT_LATENCY_RESPIN ?= build/port_latency/respin.txt
PORT_LATENCY_COMPARE ?= build/port_latency/compare.txt

.PHONY: port-latency port-latency-compare port-latency-bad

# Report the clock latency of each port-register group at each corner
# It reads the given database and SPEF files and builds nothing.
port-latency:
	@echo "make: port-register latency of $(PORT_LATENCY_ODB)"
	$(PYTHON) scripts/port_latency.py --odb $(PORT_LATENCY_ODB) --spef-ss $(PORT_LATENCY_SPEF_SS) \
		--spef-tt $(PORT_LATENCY_SPEF_TT) --spef-ff $(PORT_LATENCY_SPEF_FF) --config $(PORT_LATENCY_CONFIG) \
		--output $(PORT_LATENCY_OUTPUT) --jobs $(PORT_LATENCY_JOBS)

# Compare two latency tables, respin against base
port-latency-compare:
	@echo "make: port-register latency, $(PORT_LATENCY_RESPIN) against $(PORT_LATENCY_BASE)"
	$(PYTHON) scripts/port_latency.py --compare $(PORT_LATENCY_BASE) $(PORT_LATENCY_RESPIN) \
		--output $(PORT_LATENCY_COMPARE)

# Show the latency report failing on planted faults
port-latency-bad:
	@echo "make: port-register latency on planted faults"
	bash tests/cases/port_latency_bad.sh $(PORT_LATENCY_ODB) $(PORT_LATENCY_SPEF_TT) build/port_latency/bad

REGIONS_ODB ?= $(FINAL_RESULTS)/6_final.odb
REGIONS_PARASITICS ?= build/signoff/rmp/parasitics
REGIONS_SPEF_SS ?= $(REGIONS_PARASITICS)/SS.spef
REGIONS_SPEF_TT ?= $(REGIONS_PARASITICS)/TT.spef
REGIONS_SPEF_FF ?= $(REGIONS_PARASITICS)/FF.spef
REGIONS_OUTPUT ?= build/clock_regions/eco.txt
REGIONS_JOBS ?= 1
REGIONS_FIRST ?= build/clock_regions/base.txt
REGIONS_SECOND ?= build/clock_regions/eco.txt
REGIONS_COMPARE ?= build/clock_regions/compare.txt
EXTRACT_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
EXTRACT_SPEF ?= build/clock_extract/base/rmp.spef

.PHONY: clock-extract clock-regions clock-regions-estimate clock-regions-compare clock-regions-bad

# Extract a routed database as sign-off does, one file for every corner
clock-extract:
	@echo "make: extraction of $(EXTRACT_DATABASE)"
	EXTRACT_DATABASE=$(EXTRACT_DATABASE) EXTRACT_SPEF=$(EXTRACT_SPEF) \
		timeout 3600 openroad -no_init -no_splash -exit -threads 1 scripts/clock_extract.tcl

# Report the clock arrival of each balance region at each corner
clock-regions:
	@echo "make: clock arrival by region of $(REGIONS_ODB)"
	$(PYTHON) scripts/clock_regions.py --odb $(REGIONS_ODB) --spef-ss $(REGIONS_SPEF_SS) \
		--spef-tt $(REGIONS_SPEF_TT) --spef-ff $(REGIONS_SPEF_FF) --output $(REGIONS_OUTPUT) --jobs $(REGIONS_JOBS)

# The same on placement estimates, with clock wires on M5 as the tree was built
clock-regions-estimate:
	@echo "make: clock arrival by region of $(REGIONS_ODB), placement estimates"
	$(PYTHON) scripts/clock_regions.py --odb $(REGIONS_ODB) --estimate --output $(REGIONS_OUTPUT) --jobs $(REGIONS_JOBS)

# Compare two region tables
clock-regions-compare:
	$(PYTHON) scripts/clock_regions.py --compare $(REGIONS_FIRST) $(REGIONS_SECOND) --output $(REGIONS_COMPARE)

# Show the region report failing on a database without taps
clock-regions-bad:
	@echo "make: clock arrival by region on the placed database"
	bash tests/cases/clock_regions_bad.sh $(FLOW_RESULTS)/3_place.odb build/clock_regions/bad

PLACE_DENSITY_ODB ?= $(FINAL_RESULTS)/6_final.odb
# The north band west of the north pins, and the west strip's part of it (see the specification, Floorplan)
PLACE_DENSITY_BOXES ?= north_west 2.16 158.68 39.18 199.8 west_strip 2.16 158.68 30.78 199.8
PLACE_DENSITY_OUTPUT ?= build/place_density/eco.txt
CLOCK_LAYERS_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_LAYERS_AGAINST ?= $(FINAL_RESULTS)/6_final.odb
CLOCK_LAYERS_OUTPUT ?= build/clock_layers/base_eco.txt

.PHONY: place-density place-density-bad clock-layers clock-layers-bad

# Report the placed density of the core and of the listed boxes (name x0 y0 x1 y1 in um)
place-density:
	@echo "make: placed density of $(PLACE_DENSITY_ODB)"
	@set -- $(PLACE_DENSITY_BOXES); boxes=""; \
	while [ $$# -ge 5 ]; do boxes="$$boxes --box $$1 $$2 $$3 $$4 $$5"; shift 5; done; \
	[ $$# -eq 0 ] || { echo "make: PLACE_DENSITY_BOXES leaves $$# values over"; exit 1; }; \
	openroad -python -exit -no_splash -threads 1 scripts/place_density.py --odb $(PLACE_DENSITY_ODB) $$boxes \
		--output $(PLACE_DENSITY_OUTPUT)

# Show the density report failing on boxes without sites
place-density-bad:
	@echo "make: placed density on planted faults"
	bash tests/cases/place_density_bad.sh $(PLACE_DENSITY_ODB) build/place_density/bad

# Report the clock wires by layer, and those that changed between two databases
clock-layers:
	@echo "make: clock wires of $(CLOCK_LAYERS_ODB) against $(CLOCK_LAYERS_AGAINST)"
	openroad -python -exit -no_splash -threads 1 scripts/clock_layers.py --odb $(CLOCK_LAYERS_ODB) \
		$(if $(CLOCK_LAYERS_AGAINST),--against $(CLOCK_LAYERS_AGAINST)) --output $(CLOCK_LAYERS_OUTPUT)

# Show the wire report failing on a database whose clock nets are not routed
clock-layers-bad:
	@echo "make: clock wires of the clock-tree database"
	bash tests/cases/clock_layers_bad.sh $(FLOW_RESULTS)/4_cts.odb build/clock_layers/bad

GATES_ODB ?= $(FINAL_RESULTS)/6_final.odb
GATES_SPEF ?= build/signoff/rmp/parasitics/SS.spef

.PHONY: gate-enables

# Report each register gate group's worst enable slack at SS and how early its gates are clocked
gate-enables:
	@echo "make: register gate enables of $(GATES_ODB)"
	GATES_DATABASE=$(GATES_ODB) GATES_SPEF=$(GATES_SPEF) \
		openroad -no_init -no_splash -exit -threads 4 scripts/gate_enables.tcl
