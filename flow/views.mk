# Eresma-RMP hand-off views

VIEWS_VARIANT ?= eco
VIEWS_DESIGN ?= rmp
VIEWS_RESULTS ?= build/flow/results/asap7/$(VIEWS_DESIGN)/$(VIEWS_VARIANT)
VIEWS_OUTPUT ?= build/views/$(VIEWS_VARIANT)
VIEWS_MODES ?= func shift
VIEWS_SDC_func ?= constraints/rmp_func.sdc
VIEWS_SDC_shift ?= constraints/rmp_shift.sdc
VIEWS_CORNERS ?= ss tt ff
VIEWS_VT ?= LVT RVT SLVT
VIEWS_MACRO_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
VIEWS_SIGNAL_LAYERS ?= M1 M2 M3 M4 M5 M6 M7
VIEWS_SUPPLY_LAYER ?= M9
VIEWS_THREADS = 4
VIEWS_TIMEOUT ?= 3600
PYTHON_EXE ?= python3

# The Liberty views are written in the first mode.
VIEWS_MAIN_MODE = $(firstword $(VIEWS_MODES))
VIEWS_ENV = VIEWS_DESIGN=$(VIEWS_DESIGN) VIEWS_OUTPUT=$(VIEWS_OUTPUT) VIEWS_DATABASE=$(VIEWS_RESULTS)/6_final.odb \
	VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_VT='$(VIEWS_VT)' VIEWS_MACRO_LIBS='$(VIEWS_MACRO_LIBS)' \
	VIEWS_SUPPLY_LAYER=$(VIEWS_SUPPLY_LAYER) VIEWS_SIGNAL_LAYERS='$(VIEWS_SIGNAL_LAYERS)'
VIEWS_OPENROAD = timeout $(VIEWS_TIMEOUT) openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

# Run one session, show its progress lines and keep its log
VIEWS_RUN = set -o pipefail; run() { name=$$1; shift; env $(VIEWS_ENV) "$$@" > $(VIEWS_OUTPUT)/work/$$name.log 2>&1; \
	status=$$?; grep '^views:' $(VIEWS_OUTPUT)/work/$$name.log; [ $$status -eq 0 ] || \
	{ echo "views: FAIL $$name ended with status $$status, see $(VIEWS_OUTPUT)/work/$$name.log"; return 1; }; }

.PHONY: views views-source views-copy views-lef views-spef views-sdc views-liberty views-readback views-bad \
	views-pins views-pins-bad

# Build the views of a variant and read each back
views:
	@echo "views: $(VIEWS_DESIGN) from $(VIEWS_RESULTS) into $(VIEWS_OUTPUT)"
	@$(MAKE) -j1 --no-print-directory views-copy views-lef views-pins views-spef views-sdc views-liberty views-readback

views-source:
	@test -f $(VIEWS_RESULTS)/6_final.odb || { echo "views: FAIL $(VIEWS_RESULTS)/6_final.odb is missing"; exit 1; }
	@mkdir -p $(VIEWS_OUTPUT)/work

# Copy the GDS and the netlist
views-copy: views-source
	@for suffix in gds v; do \
	  cp $(VIEWS_RESULTS)/6_final.$$suffix $(VIEWS_OUTPUT)/$(VIEWS_DESIGN).$$suffix || exit 1; \
	  echo "views: copied 6_final.$$suffix to $(VIEWS_DESIGN).$$suffix"; \
	done

views-lef: views-source
	@$(VIEWS_RUN); run lef $(VIEWS_OPENROAD) flow/views_lef.tcl

views-spef: views-source
	@$(VIEWS_RUN); run spef $(VIEWS_OPENROAD) flow/views_extract.tcl

# Resolve each mode's port budgets at each corner
views-sdc: views-source
	@$(VIEWS_RUN); for pair in $(foreach mode,$(VIEWS_MODES),$(mode)=$(VIEWS_SDC_$(mode))); do \
	  for corner in $(VIEWS_CORNERS); do \
	    run sdc_$${pair%%=*}_$$corner VIEWS_MODE=$${pair%%=*} VIEWS_CORNER=$$corner VIEWS_SDC=$${pair#*=} \
	      $(VIEWS_OPENROAD) flow/views_sdc.tcl || exit 1; \
	  done; \
	done

# Write each corner's model in a session of its own
views-liberty: views-source
	@$(VIEWS_RUN); for corner in $(VIEWS_CORNERS); do \
	  run liberty_$$corner VIEWS_MODE=$(VIEWS_MAIN_MODE) VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) flow/views_liberty.tcl || exit 1; \
	done

# Read every view back with the tool that uses it
views-readback: views-source
	$(PYTHON_EXE) scripts/views_readback.py --views $(VIEWS_OUTPUT) --design $(VIEWS_DESIGN) \
		--database $(VIEWS_RESULTS)/6_final.odb --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) \
		--vt $(VIEWS_VT) --macro-libs $(VIEWS_MACRO_LIBS) \
		--signal-layers $(VIEWS_SIGNAL_LAYERS) --supply-layer $(VIEWS_SUPPLY_LAYER) --threads $(VIEWS_THREADS)

# Show the read-back failing on planted faults
views-bad: views-source
	$(PYTHON_EXE) tests/cases/views_readback_bad.py --views $(VIEWS_OUTPUT) --design $(VIEWS_DESIGN) \
		--database $(VIEWS_RESULTS)/6_final.odb --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) \
		--vt $(VIEWS_VT) --macro-libs $(VIEWS_MACRO_LIBS) \
		--signal-layers $(VIEWS_SIGNAL_LAYERS) --supply-layer $(VIEWS_SUPPLY_LAYER) --threads $(VIEWS_THREADS)

# Compare the abstract's outline and pin shapes with release 1.0.1's
# The table was written by scripts/lef_pins.py --write from release 1.0.1's abstract (make views at
# commit 57552fb); the respin's abstract equals it too. The planted fault widens the clk pin by one M5 track.
VIEWS_PINS_TABLE ?= tests/cases/pins_1.0.1.tsv
views-pins: views-source
	$(PYTHON_EXE) scripts/lef_pins.py $(VIEWS_OUTPUT)/$(VIEWS_DESIGN).lef --compare $(VIEWS_PINS_TABLE)

views-pins-bad: views-source
	@sed -e '0,/^pin\tclk\t/s/^\(pin\tclk\t[^\t]*\t[^\t]*\t[^\t]*\t\)[0-9.]*/\163.1200/' $(VIEWS_PINS_TABLE) \
	  > $(VIEWS_OUTPUT)/work/pins_bad.tsv
	@if cmp -s $(VIEWS_PINS_TABLE) $(VIEWS_OUTPUT)/work/pins_bad.tsv; then echo "views: FAIL no pin moved in the bad table"; exit 1; fi
	@if $(PYTHON_EXE) scripts/lef_pins.py $(VIEWS_OUTPUT)/$(VIEWS_DESIGN).lef --compare $(VIEWS_OUTPUT)/work/pins_bad.tsv; then \
	  echo "views: FAIL the pin comparison passed a moved clk pin"; exit 1; fi
	@echo "views: pin comparison failed on the moved clk pin, as it should"
