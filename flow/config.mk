# Eresma-RMP flow settings

export DESIGN_NAME = rmp
export DESIGN_NICKNAME = rmp
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export NUM_CORES ?= 8

# Design
# The RTL is read by the slang frontend, whose SystemVerilog support Yosys's own parser lacks.
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
# The bank's simulation model is left out, so synthesis takes the kit's Liberty view as a black box.
RTL_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES ?= $(filter-out $(shell grep -l '^ *module *fakeregfile' $(RTL_FILES) /dev/null),$(RTL_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/rmp_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888.888

# Banks
BANK_NAME = fakeregfile_64x64
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/$(BANK_NAME).lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(BANK_NAME).lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# LVT first gives the flops and clock buffers; SLVT is left to the critical paths.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R
export SYNTH_KEEP_FLOP = DFFHQNx1_ASAP7_75t_$(PRIMARY_VT_TAG)

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline is sized from the synthesized netlist before the floorplan starts (DIE_AREA).
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan and spares
# Spares go in after global placement, and the chains are stitched before repair_design, so
# that the new scan nets are buffered with the rest.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree
# The SDC is read again once the tree exists, so its path travels under a name of its own.
export FLOW_SCRIPTS = $(FLOW_DIR)
export RMP_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL ?= $(FLOW_DIR)/bank_clocks_off.tcl
export BANK_CLOCK_GATE = ICGx4_ASAP7_75t_L
# The platform's clock wire estimate (51 ohm/um) is about three times M5's; the tree is built on
# the M5 figure (set in the PRE_CTS hook) with large buffers.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL ?= $(FLOW_DIR)/post_cts.tcl

# Repair margins
# Margins are in ps. Hold is repaired at the fast corner with a little room for the routed
# extraction. The scan chains' Q to SI hops, 2,771 of them, took most of 9,410 hold buffers at
# 15 ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8

# Routing
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL ?= $(FLOW_DIR)/final_report.tcl
