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
