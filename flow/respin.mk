# Eresma-RMP respin synthesis and ECO

RESPIN_COPY := build/respin/both
RESPIN_SYNTH_VARIANT := respin_synth
# The respin starts from the signed-off base, which is the timing ECO's result.
RESPIN_BASE_ODB = $(dir $(FLOW_RESULTS))eco/6_final.odb
RESPIN_HASH_RESULTS = $(dir $(FLOW_RESULTS))respin_hash
RESPIN_FINAL_RESULTS = $(dir $(FLOW_RESULTS))respin
# The respin's sign-off configuration reads its netlist, database and GDS here.
RESPIN_SIGNOFF_RESULTS := build/respin/flow/results/asap7/rmp/respin
# The respin steps' own route, sourced by their edit scripts and kept in their stamps
RESPIN_ROUTE_FILES = $(FLOW_SOURCE)/respin_route.tcl $(FLOW_SOURCE)/respin_route_scratch.tcl \
	$(FLOW_SOURCE)/respin_route_check.tcl

.PHONY: respin-synth respin-eco

# Synthesize the patched RTL of both changes
respin-synth: $(RESPIN_COPY)
	@echo "flow: synthesis of $(RESPIN_COPY)/rtl as $(RESPIN_SYNTH_VARIANT)"
	$(ORFS) FLOW_VARIANT=$(RESPIN_SYNTH_VARIANT) \
		VERILOG_FILES="$$(grep -L '^ *module *fakeregfile' $(abspath $(RESPIN_COPY))/rtl/*.sv | tr '\n' ' ')" synth
	mkdir -p $(RESPIN_SIGNOFF_RESULTS)
	cp $(dir $(FLOW_RESULTS))$(RESPIN_SYNTH_VARIANT)/1_2_yosys.v $(RESPIN_SIGNOFF_RESULTS)/1_2_yosys.v

# Edit the routed base with spares, the hash first and then the stray flag
# Each step is its own ECO variant, so the spares that each one takes can be counted apart.
# A step may lose at most 2 ps of worst slack, the most that a round without edits has lost
# (1.53 ps), since the respin route moves no wire but the changed nets'. No step may end below
# 0 ps of setup or hold at either corner of its session.
# Sign-off of the respin judges the result. Each step routes its changed nets alone, with every
# other signal wire held as fixed metal (respin_route.tcl, named in the step's stamp), so that no
# wire changes that the edits do not need. Routing every net again from its guides, as the timing
# ECO once did, took 71 minutes a step and moved wires all over the block. A Vt swap changes a
# cell's layers below M1, so the leakage recovery is left out of both steps (ECO_LEAKAGE=0).
respin-eco: eco respin-synth
	@test -f $(RESPIN_BASE_ODB) || { echo "flow: no routed base at $(RESPIN_BASE_ODB)"; exit 1; }
	@echo "flow: respin hash step"
	$(MAKE) --no-print-directory eco ECO_VARIANT=respin_hash ECO_INPUT=$(RESPIN_BASE_ODB) \
		ECO_EDITS=$(FLOW_SOURCE)/respin_hash.tcl ECO_SLACK_TOLERANCE=2 ECO_SLACK_FLOOR=0 \
		ECO_STAMP_FILES='$(RESPIN_ROUTE_FILES)' ECO_REROUTE_ALL=0 ECO_LEAKAGE=0
	@echo "flow: respin stray flag step"
	$(MAKE) --no-print-directory eco ECO_VARIANT=respin ECO_INPUT=$(RESPIN_HASH_RESULTS)/6_final.odb \
		ECO_EDITS=$(FLOW_SOURCE)/respin_stray.tcl ECO_SLACK_TOLERANCE=2 ECO_SLACK_FLOOR=0 \
		ECO_STAMP_FILES='$(RESPIN_ROUTE_FILES)' ECO_REROUTE_ALL=0 ECO_LEAKAGE=0
	$(MAKE) --no-print-directory respin-gates BASE_ODB=$(RESPIN_BASE_ODB) \
		HASH_ODB=$(RESPIN_HASH_RESULTS)/6_final.odb STRAY_ODB=$(RESPIN_FINAL_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory clock-wires BASE_ODB=$(RESPIN_BASE_ODB) \
		HASH_ODB=$(RESPIN_HASH_RESULTS)/6_final.odb STRAY_ODB=$(RESPIN_FINAL_RESULTS)/6_final.odb
	mkdir -p $(RESPIN_SIGNOFF_RESULTS)
	cp $(RESPIN_FINAL_RESULTS)/6_final.odb $(RESPIN_FINAL_RESULTS)/6_final.gds $(RESPIN_SIGNOFF_RESULTS)/
