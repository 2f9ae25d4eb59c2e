# Eresma-RMP flow targets

FLOW_SOURCE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_WORK ?= $(abspath $(FLOW_SOURCE)/../build/flow)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/rmp/base
FLOW_THREADS ?= 8
PYTHON ?= python3

# The platform sets DONT_USE_CELLS itself, so DFFHQx4 (no scan twin) is added on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_SOURCE)/config.mk \
	WORK_HOME=$(FLOW_WORK) DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(FLOW_THREADS)

# Results are kept or cleared by the content of their inputs, not by file dates, so that a new
# checkout reuses a build folder whose stages are still current.
STAMPS = $(PYTHON) $(FLOW_SOURCE)/stamps.py --results $(FLOW_RESULTS)
define flow_stage
	@mkdir -p $(FLOW_RESULTS)
	$(STAMPS) check
	$(ORFS) $(1)
	$(STAMPS) record
endef

.PHONY: synth floorplan place place-repair place-report cts route finish

synth:
	@echo "flow: synthesis"
	$(call flow_stage,synth)

floorplan:
	@echo "flow: floorplan, taps and power grid"
	$(call flow_stage,floorplan)

place:
	@echo "flow: global and detailed placement"
	$(call flow_stage,place)

# Timing repair on the placed design, kept apart from the stock chain (3_6_place_repair_timing.odb).
place-repair: place
	@echo "flow: timing repair after placement"
	$(ORFS) do-3_6_place_repair_timing

place-report:
	@echo "flow: placed timing"
	cd $(FLOW_SOURCE)/.. && FLOW_DATABASE=$(FLOW_RESULTS)/3_place.odb FLOW_REPORTS=$(FLOW_WORK)/reports \
		openroad -no_init -exit -threads $(FLOW_THREADS) scripts/place_report.tcl

cts:
	@echo "flow: clock trees and timing repair"
	$(call flow_stage,cts)

route:
	@echo "flow: global and detailed route, fill cells"
	$(call flow_stage,route)

# The platform's layer file names the LEFs relative to the results folder, so a build folder read
# from another path streams a GDS without the cells' vias, with warnings only. The file is written
# again, and the GDS streamed again, when a LEF path does not resolve from the results folder.
LYT = $(FLOW_WORK)/objects/asap7/rmp/base/klayout.lyt
finish:
	@echo "flow: density fill, final report and GDS"
	@if [ -f $(LYT) ] && ! $(PYTHON) $(FLOW_SOURCE)/lyt_paths.py $(LYT) $(FLOW_RESULTS); then \
	  echo "flow: layer file written again"; rm -f $(LYT); fi
	$(call flow_stage,finish)

include $(FLOW_SOURCE)/eco.mk
include $(FLOW_SOURCE)/respin.mk
