# Eresma-RMP routed-database ECO

ECO_VARIANT ?= eco
ECO_RESULTS = $(dir $(FLOW_RESULTS))$(ECO_VARIANT)
ECO_INPUT ?= $(FLOW_RESULTS)/6_final.odb
ECO_EDITS ?= $(FLOW_SOURCE)/eco_timing.tcl
# The timing ECO holds the clock nets and leaves every other signal net free to the router
# (whole-block mode, see eco_timing.tcl).
ECO_REROUTE_ALL ?= 1
# Further scripts that the edits source, kept in the round's stamp with them
ECO_STAMP_FILES ?=
# Threads of the ECO rounds, pinned apart from the flow's so that a rebuild repeats the recorded
# rounds (eco-4 and the respin steps ran on 14, the flow on 8)
ECO_THREADS ?= 14
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) ECO_INPUT=$(ECO_INPUT) ECO_EDITS=$(ECO_EDITS) \
	ECO_REROUTE_ALL=$(ECO_REROUTE_ALL) NUM_CORES=$(ECO_THREADS)

# Leakage recovery after the timing round (run leakage-1), on from release 1.1; ECO_LEAKAGE=0 leaves it out
ECO_LEAKAGE ?= 1
LEAKAGE_RUN = $(ECO_ORFS) RUN_SCRIPT=$(FLOW_SOURCE)/leakage_recovery.tcl \
	LEAKAGE_INPUT=$(ECO_RESULTS)/6_1_eco.odb LEAKAGE_SPEF=$(ECO_RESULTS)/6_0_eco_after.spef \
	LEAKAGE_SWAPS=$(ECO_RESULTS)/6_0_leakage_swaps.tsv
LEAKAGE_SHIFT_SDC = $(FLOW_SOURCE)/../constraints/rmp_shift.sdc
LEAKAGE_STEPS = mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_eco.odb && \
	$(LEAKAGE_RUN) RUN_LOG_NAME_STEM=6_0_leakage_choose LEAKAGE_CORNER=SS LEAKAGE_CHOOSE=1 run && \
	$(LEAKAGE_RUN) RUN_LOG_NAME_STEM=6_0_leakage_func_ff LEAKAGE_CORNER=FF run && \
	$(LEAKAGE_RUN) RUN_LOG_NAME_STEM=6_0_leakage_func_tt LEAKAGE_CORNER=TT run && \
	$(LEAKAGE_RUN) RUN_LOG_NAME_STEM=6_0_leakage_shift_ff LEAKAGE_CORNER=FF LEAKAGE_SDC=$(LEAKAGE_SHIFT_SDC) run && \
	$(LEAKAGE_RUN) RUN_LOG_NAME_STEM=6_0_leakage_shift_ss LEAKAGE_CORNER=SS LEAKAGE_SDC=$(LEAKAGE_SHIFT_SDC) run && \
	$(LEAKAGE_RUN) RUN_LOG_NAME_STEM=6_0_leakage_func_ss LEAKAGE_CORNER=SS LEAKAGE_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb run

.PHONY: eco

# Edit and reroute the routed design, then report and stream it as its own variant
# The round is kept while the content of its input database and scripts is unchanged.
eco: finish
	@test "$(ECO_VARIANT)" != base || { echo "flow: ECO_VARIANT may not be base"; exit 1; }
	@mkdir -p $(ECO_RESULTS)
	@stamp=$$( (cat $(ECO_INPUT) $(FLOW_SOURCE)/eco*.tcl $(ECO_EDITS) $(FLOW_SOURCE)/config.mk $(ECO_STAMP_FILES) \
	  $(RESPIN_ROUTE_FILES) \
	  $(if $(filter 1,$(ECO_LEAKAGE)),$(FLOW_SOURCE)/leakage_recovery.tcl); echo $(ECO_REROUTE_ALL)) | sha256sum | cut -c1-32); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(ECO_RESULTS)/eco.stamp 2>/dev/null)" = "$$stamp" ]; then \
	  echo "flow: ECO of $(ECO_INPUT) kept in $(ECO_RESULTS)"; exit 0; fi; \
	echo "flow: ECO of $(ECO_INPUT) with $(ECO_EDITS) into $(ECO_RESULTS)"; \
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/eco.stamp && \
	$(ECO_ORFS) RUN_SCRIPT=$(FLOW_SOURCE)/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract run && \
	$(ECO_ORFS) RUN_SCRIPT=$(FLOW_SOURCE)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run && \
	$(if $(filter 1,$(ECO_LEAKAGE)),$(LEAKAGE_STEPS) && ) \
	$(ECO_ORFS) do-6_report && \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
	$(ECO_ORFS) do-gds && \
	echo "$$stamp" > $(ECO_RESULTS)/eco.stamp
