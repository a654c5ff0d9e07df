# Top-level flow settings

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = hcs_top
export DESIGN_NICKNAME = hcs_top
export PLATFORM = asap7

# Sources and constraints
# The bank is a macro here, so its own files (the register file wrapper among them, whose
# macro has no view at this level) are left out. The package and clock gate are shared.
TOP_FILES_SCRIPT := import json; top = json.load(open("$(TOP_ROOT)/designs/hcs_top.json"))["files"]; \
  bank = json.load(open("$(TOP_ROOT)/designs/hcs_bank.json"))["files"]; \
  print(" ".join(f for f in top if f not in bank or f in ("rtl/hcs_pkg.sv", "rtl/hcs_clock_gate.sv")))
export VERILOG_FILES ?= $(addprefix $(TOP_ROOT)/,$(shell $(PYTHON_EXE) -c '$(TOP_FILES_SCRIPT)'))
export SDC_FILE = $(TOP_ROOT)/constraints/hcs_top.sdc
export TOP_SDC = $(SDC_FILE)
export TOP_FLOW = $(TOP_ROOT)/flow
# The shared placement checks read the SDC under this name.
export BANK_SDC = $(SDC_FILE)

# Bank partition as a hard macro
# Synthesis blackboxes hcs_bank because its Liberty view is among ADDITIONAL_LIBS.
export BANK_VIEWS ?= $(TOP_ROOT)/build/hcs_bank/views
export BANK_SYNTH_STAT ?= $(TOP_ROOT)/build/hcs_bank/reports/asap7/hcs_bank/base/synth_stat.txt
export BANK_FINAL_REPORT ?= $(TOP_ROOT)/build/hcs_bank/logs/asap7/hcs_bank/base/6_report.json
export ADDITIONAL_LEFS = $(BANK_VIEWS)/hcs_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/hcs_bank_slow.lib
# The GDS takes the routed bank's own layout, whose register files are the kit's empty
# fakeregfile cells.
export ADDITIONAL_GDS = $(TOP_ROOT)/build/hcs_bank/results/asap7/hcs_bank/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT, and SLVT is left for critical paths.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/hcs_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/hcs_bank_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_VIEWS)/hcs_bank_typ.lib

# Synthesis
# The stock adder map (FAx1, HAxp5) sets the clock on ASAP7, so adders are left to ABC.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 941
# Register arrays keep one word an entry (canonicalize.tcl says why).
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/hcs_top/canonicalize.tcl

# Floorplan
# floorplan.tcl derives the outline from both levels' synthesized areas. The utilization here
# only seeds the stock initializer, whose rows floorplan.tcl replaces.
export CORE_UTILIZATION = 40
export FOOTPRINT_TCL = $(TOP_FLOW)/hcs_top/floorplan.tcl
export TOP_UTILIZATION = 53
export TOP_ASPECT_RATIO = 2.2
export TOP_CORE_MARGIN_UM = 1.08
export TOP_CHANNEL_MIN_UM = 2.16
export TOP_CHANNEL_MAX_UM = 12
# The outline holds the final cells of both levels at 53%: the routed bank's own, and the top's
# synthesized cells grown as the bank's grew. With the bank at 0.65 target density that leaves a
# spine of 86.4 um (run r029; 76.1 um with the bank at 0.57). Sized from synthesized areas alone,
# the spine was 50 um and global route overflowed along its whole length (runs r005 and r008).
export TOP_SPINE_MIN_UM = 50
export TOP_OUTLINE_FIT ?= 0
# Rows stop 6 um east and west of each bank, so channels up to 12 um have no rows and
# take no cells, and 1.08 um short of the bank pin edges that face the spine. Narrower
# channels free a column at each end of the bank rows, but the placer then spreads the
# packer and allocator along it and their paths lose 100 to 250 ps.
export MACRO_ROWS_HALO_X = 6.0
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 0 0
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/common/scan_swap.tcl
export PDN_TCL = $(TOP_FLOW)/hcs_top/pdn.tcl
# V7 arrays of the grid that stand inside another are removed once it is built (pdn_cleanup.tcl).
export POST_PDN_TCL = $(TOP_FLOW)/hcs_top/pdn_cleanup.tcl
# M7 straps over each bank, from its west edge to the strap's centre, VSS and VDD alternating.
# The floorplan keeps M7 pins out of their columns.
export TOP_BANK_STRAP_WIDTH = 0.544
export TOP_BANK_STRAP_PITCH = 10.8
export TOP_BANK_STRAP_OFFSET = 2.0

# Routing layers
# The placer sees only a small layer adjustment, and the global router its own, set just
# before routing.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets route on M5 to M7, the layers whose values the tree's estimate takes. On run r043's tree
# the gated subtrees detoured on M2 to M4 around the spine's crowded north edge (run r044); routed
# globally from the same tree with clock nets on M5 to M7 (run r045), the latest register's clock
# came at 650.8 ps against 727.0 at SS and port front 5's out_clk registers at 563.0 against
# 646.3 ps, worst setup at SS read -100.2 against -133.7 ps (TNS -22.0 against -14.1 ns, 743
# against 597 endpoints) and hold at FF -87.8 against -130.5 ps, with no overflow either way. No
# detailed route has been made with it yet.
export MIN_CLK_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(TOP_FLOW)/hcs_top/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/hcs_top/global_route.tcl

# Global route
# Thirty passes as in the flow's default, but the run goes on to detailed routing with whatever
# overflow is left, so that every later class of violation shows; the overflow is recorded with
# the run. Repair after global route is skipped in this first pass: the tree stage has already
# repaired setup and hold, and the incremental repair would rerun for every net it touches.
# The route is not resistance-aware. With -resistance_aware (run r039), read with the global
# route's parasitics, setup at SS was -22.5 ps (TNS -0.74 ns) against -132.0 ps (TNS -31.7 ns) from
# the same tree, but the router took the pins of nets far beyond the critical ones up via stacks
# (1,295,281 vias against 1,194,869; a critical-net share of 10, 5 or 3 gave the same counts, run
# r040), and the detailed route from those guides did not converge (58,324 violations after its
# third iteration, against 22,224 from plain guides in run r038). The routed top is repaired by the
# ECO instead.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1

# Placement and scan
# The top's own chains take scan ports 64 to 104: forty on clk, then one on pclk.
export PLACE_DENSITY_LB_ADDON = 0.15
# One site of padding on each side of every cell, in global and detailed placement: the first
# detailed-route iteration of run r029b left 35,749 violations on M2 and 17,249 on M3, under the
# spine's cells, where their pins' access is what the router fights over.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = 41
export SCAN_MAX_LENGTH = 650
export SCAN_FIRST_PORT = 64
export SCAN_DOMAIN_CHAINS = clk 40 pclk 1
# Chains keep each clock gate's flops together (scan_stitch.tcl says why).
export SCAN_GROUP_BY_GATE = 1
# Once the tree is built, each chain's flops are ordered by clock leaf (scan_restitch.tcl says why).
export SCAN_RESTITCH ?= 1
# The port output registers and the walker are seeded at the middle of the spine and held there
# through global placement (seed.tcl says why); the hook after it frees them and stitches scan.
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/hcs_top/seed.tcl
export POST_GLOBAL_PLACE_TCL ?= $(TOP_FLOW)/hcs_top/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/common/place_checks.tcl
# The north and south pins sit over the bank rows, which have no placement rows, so their port
# buffers are legalized up to 108 um away, at the spine's edge.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 400}

# Wire parasitics
# The bank's values (clock wires on M5, a resistance for M8 and M9), with the signal wire
# estimate scaled to the routed top's extraction (rc.tcl says how it was measured). Placement,
# its repair and the tree's repair all time with the scaled estimate.
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/hcs_top/rc.tcl
export TOP_WIRE_R_SCALE ?= 1.5
export TOP_WIRE_C_SCALE ?= 1.3

# Clock tree
# The banks are taken off the clock net before the tree is built (cts_setup.tcl) and hung on a
# branch of their own after it (bank_clock.tcl), timed so that their registers are clocked with
# the top's. With them on the net (run r036), the builder put them and the clock gates on one
# tree and the ungated registers on another, behind a chain of delay buffers; the registers were
# clocked 556 to 769 ps at SS, mean 667, with nothing in common but the root, and setup after the
# tree was -212.5 ps. Taken off, on run r036's placement: 438 to 606 ps, mean 533, -145.4 ps.
# Gates clustered within 30 um instead of the builder's 192 um: 446 to 595 ps, -140.8 ps; then
# buffers ahead of the gates whose registers come early: 5% of the registers under 503 ps,
# -136.9 ps. Without the subtrees' insertion delays the gated registers came up to 250 ps late
# (368 to 618 ps at 5% and 95%), and -balance_levels changed nothing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 20 \
  -macro_clustering_max_diameter 30 -macro_clustering_size 4 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/hcs_top/cts_setup.tcl
export POST_CTS_TCL = $(TOP_FLOW)/hcs_top/clock.tcl
# Slew, capacitance, setup and hold are repaired after the tree (clock.tcl says why);
# TOP_CTS_REPAIR = hold repairs hold alone, and 0 stops at the tree.
export TOP_CTS_REPAIR ?= 1
export HOLD_SLACK_MARGIN = 15
# The routed bank lost 50 to 70 ps of setup from global route to its extracted wires, so the
# top's repair keeps a margin too, and slew and capacitance 20% under their limits.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Repair at global route (grt_repair.tcl), run by make top-grt only with TOP_GRT_REPAIR = 1
# (top.mk): the estimate's signal wires scaled to read a little slower than the global route's. On run r038's route, unscaled they read +9.8 ps at SS, the
# route -124.3 ps, and at the ECO's 1.5 and 1.3 -296.2 ps (3,768 endpoints to repair).
export TOP_GRT_WIRE_R_SCALE = 1.3
export TOP_GRT_WIRE_C_SCALE = 1.2
# Timing ECO: the estimate's wire scale is the bank's (run r037). On run r042's routed top the placement
# estimate at these values read setup -293.7 ps at SS against -382.7 ps extracted (run r043).
export ECO_WIRE_R_SCALE = 1.5
export ECO_WIRE_C_SCALE = 1.3
# The incremental global route of the ECO's nets stops after 5 overflow iterations (eco.tcl says
# why).
export ECO_GRT_ITERATIONS = 5
# The ECO routes its nets in a session of its own (eco.tcl says why).
export ECO_ROUTE_IN_SESSION = 0

# Reports
export SKIP_REPORT_METRICS = 1
# Timing at SS and FF from the extraction, each corner annotated on its own
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/common/final_report.tcl
