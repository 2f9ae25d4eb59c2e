# Eresma-RMP routed-database ECO

ECO_VARIANT ?= eco
ECO_RESULTS = $(dir $(FLOW_RESULTS))$(ECO_VARIANT)
ECO_INPUT ?= $(FLOW_RESULTS)/6_final.odb
ECO_EDITS ?= $(FLOW_SOURCE)/eco_timing.tcl
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_INPUT=$(ECO_INPUT) ECO_EDITS=$(ECO_EDITS)

.PHONY: eco

# Edit and reroute the routed design, then report and stream it as its own variant
eco: finish
	@echo "flow: ECO of $(ECO_INPUT) with $(ECO_EDITS) into $(ECO_RESULTS)"
	@test "$(ECO_VARIANT)" != base || { echo "flow: ECO_VARIANT may not be base"; exit 1; }
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_ORFS) RUN_SCRIPT=$(FLOW_SOURCE)/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract run
	$(ECO_ORFS) RUN_SCRIPT=$(FLOW_SOURCE)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(ECO_ORFS) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-gds
