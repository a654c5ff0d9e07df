# Bank partition flow settings

BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = hcs_bank
export DESIGN_NICKNAME = hcs_bank
export PLATFORM = asap7

# Sources and constraints
# The file list is the one in designs/hcs_bank.json.
export VERILOG_FILES ?= $(addprefix $(BANK_ROOT)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(BANK_ROOT)/designs/hcs_bank.json"))["files"]))'))
export SDC_FILE = $(BANK_ROOT)/constraints/hcs_bank.sdc
export BANK_SDC = $(SDC_FILE)
export BANK_FLOW = $(BANK_ROOT)/flow

# Register file macro
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT, and SLVT is left for critical paths.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) sets the clock on ASAP7, so adders are left to ABC.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 941

# Floorplan
# floorplan.tcl sets the outline from the synthesized area. The utilization here only
# seeds the stock initializer, whose rows floorplan.tcl replaces.
export CORE_UTILIZATION = 40
export FOOTPRINT_TCL = $(BANK_FLOW)/hcs_bank/floorplan.tcl
export BANK_WIDTH_UM = 96.12
export BANK_CORE_MARGIN_UM = 1.08
# At 0.65 the bank is 63.72 um tall (68.04 at 0.57), which leaves the top's spine 86.4 um
# between the bank rows: the top's detailed route ran out of horizontal tracks there (run r026d).
# The denser bank still routes clean and its ECO recovers its setup (run r028).
export BANK_TARGET_DENSITY = 0.65
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 0 0
export POST_FLOORPLAN_TCL = $(BANK_FLOW)/common/scan_swap.tcl
export PDN_TCL = $(BANK_FLOW)/hcs_bank/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Placement and scan
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = 8
export SCAN_MAX_LENGTH = 650
export POST_GLOBAL_PLACE_TCL = $(BANK_FLOW)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BANK_FLOW)/common/place_checks.tcl

# Wire parasitics
export LAYER_PARASITICS_FILE = $(BANK_FLOW)/hcs_bank/rc.tcl

# Clock tree
# The register files leave the tree before it is built and join the register tree through
# a branch of their own after it. The stock repair is replaced by one against the port
# budgets of the built tree.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Leaves span at most 20 um. A 30 um leaf gave one clock pin 80 ps of slew at TT, against 60.
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(BANK_FLOW)/hcs_bank/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BANK_FLOW)/hcs_bank/clock.tcl
# The hold margin covers the 4 to 6 ps that a bank loses in flat timing at the top, and the
# gap between the estimated and the extracted wires.
export HOLD_SLACK_MARGIN = 10
# Setup lost about 50 ps from global route to the extracted routed bank, mostly on long
# nets into the register files' write pins, and nothing repairs after detailed route.
# Repair therefore aims 30 ps above the limit, and slew and capacitance 20% under theirs.
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Timing ECO
# The ECO estimates the nets that it makes or changes with the platform's signal wire values
# scaled a little above the bank's extraction, which has 1.32 times the estimated capacitance on
# nets of 2 fF and more.
export ECO_WIRE_R_SCALE = 1.5
export ECO_WIRE_C_SCALE = 1.3
# The incremental global route keeps the router's default of 50 overflow iterations, with which
# the bank's rounds have routed.
export ECO_GRT_ITERATIONS = 50
# The ECO routes its nets in its own session.
export ECO_ROUTE_IN_SESSION = 1

# Final report
export POST_FINAL_REPORT_TCL = $(BANK_FLOW)/common/final_report.tcl

# Reports
export SKIP_REPORT_METRICS = 1
