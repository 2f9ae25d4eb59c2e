# Eresma-RMP flow targets

FLOW_SOURCE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_WORK ?= $(abspath $(FLOW_SOURCE)/../build/flow)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/rmp/base

# The platform sets DONT_USE_CELLS itself, so DFFHQx4 (no scan twin) is added on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_SOURCE)/config.mk \
	WORK_HOME=$(FLOW_WORK) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place place-repair place-report

# Synthesis runs again when its script or settings change, which the platform flow does not track.
synth:
	@echo "flow: synthesis"
	@if [ -f $(FLOW_RESULTS)/1_2_yosys.v ] && [ -n "$$(find $(FLOW_SOURCE)/synth.tcl $(FLOW_SOURCE)/config.mk -newer $(FLOW_RESULTS)/1_2_yosys.v)" ]; then \
		echo "flow: synthesis settings changed"; rm -f $(FLOW_RESULTS)/1_2_yosys.v; fi
	$(ORFS) synth

floorplan: synth
	@echo "flow: floorplan, taps and power grid"
	$(ORFS) floorplan

place: floorplan
	@echo "flow: global and detailed placement"
	$(ORFS) place
	@echo "flow: databases in $(FLOW_RESULTS)"

# Timing repair on the placed design, kept apart from the stock chain (3_6_place_repair_timing.odb).
place-repair: place
	@echo "flow: timing repair after placement"
	$(ORFS) do-3_6_place_repair_timing

place-report:
	@echo "flow: placed timing"
	cd $(FLOW_SOURCE)/.. && for stage in 3_place 3_6_place_repair_timing; do \
		if [ "$$stage" = 3_place ] || [ $(FLOW_RESULTS)/$$stage.odb -nt $(FLOW_RESULTS)/3_place.odb ]; then \
		FLOW_DATABASE=$(FLOW_RESULTS)/$$stage.odb FLOW_REPORTS=$(FLOW_WORK)/reports \
		openroad -no_init -exit -threads 8 scripts/place_report.tcl || exit 1; fi; done
