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
# The outline is fixed at RTL freeze (see the specification, Floorplan). The bank frame, the pins and the
# power grid are placed relative to the core.
export DIE_AREA = 0 0 126.360 202.176
export CORE_AREA = 2.160 2.160 124.200 199.800
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
# The placer's congestion estimate counts clk and scan_en as single nets of 10,300 pins each, so
# its routability rounds never reach the stock target of 1.01 and ran 23 rounds, 2,265 of 2,604
# iterations. The rounds stop once the estimate falls to 1.25.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan and spares
# Spares go in after global placement. Before repair_design the chains are stitched, so that the
# new scan nets are buffered with the rest, and scan_en gets a buffer tree of its own
# (scan_enable_tree.tcl sources scan_stitch.tcl first, since the hook takes one script).
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl

# Clock tree
# The trunk is placed from the floorplan (clock_tree.tcl): a root under the clk pin, a centre
# buffer and four quadrant buffers, and a tap for each region of the bank frame. The tree builder
# builds only the region trees below the taps, which are balanced afterwards with delay buffers
# and the taps' drive (clock_balance.tcl). The SDC is read again once the tree exists, so its path
# travels under a name of its own.
export FLOW_SCRIPTS = $(FLOW_DIR)
export RMP_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL ?= $(FLOW_DIR)/clock_tree.tcl
export BANK_CLOCK_GATE = ICGx4_ASAP7_75t_L
# The platform's clock wire estimate (51 ohm/um) is about three times M5's; the tree is built on
# the M5 figure (set in the PRE_CTS hook) with large buffers.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL ?= $(FLOW_DIR)/post_cts.tcl

# Repair margins
# Margins are in ps. In route-3 the flow's last estimate, at global route, was -9.8 ps setup and
# +15.0 ps hold, and sign-off of the routed database read -22.1 and -16.1 ps: gaps of 12.3 and
# 31.1 ps. The hold gap is twice the margin, and the ECO stage closes hold on the extraction
# (see the specification, Timing plan).
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15
# On the extracted layout of the third sign-off run, 85 pins broke the 320 ps slew limit at SS by
# up to 25% (399 ps) after repair_design had passed them on estimates. Design repair keeps a 25%
# margin on slew.
export SLEW_MARGIN = 25

# Routing
# Clock nets get the layers the tree was built for, and the trunk a non-default rule.
export PRE_GLOBAL_ROUTE_TCL ?= $(FLOW_DIR)/clock_routing.tcl
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL ?= $(FLOW_DIR)/final_report.tcl
