# Packet header context store implementation

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD_EXE ?= openroad

# Every level from a clean checkout to GDS and the hand-off views
.DEFAULT_GOAL := all

# One timing ECO round on a level's routed database, then the final stage again
# $(1) is the level's flow command and $(2) its results. A round whose router stops on a pin without
# access (DRT-1231) runs again in a new session, with the nets that the router named on its access
# list (eco_route.tcl says why), up to twice.
define eco_round
	rm -f $(2)/5_4_eco_access_nets.txt
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco || \
	  { test -s $(2)/5_4_eco_access_nets.txt && cp $(2)/5_route_before_eco.odb $(2)/5_route.odb && \
	    $(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_retry1; } || \
	  { test -s $(2)/5_4_eco_access_nets.txt && cp $(2)/5_route_before_eco.odb $(2)/5_route.odb && \
	    $(1) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_retry2; }
	$(1) do-finish
endef

# Bank partition
BANK_CONFIG := $(CURDIR)/flow/hcs_bank/config.mk
BANK_WORK := $(CURDIR)/build/hcs_bank
BANK_RESULTS := $(BANK_WORK)/results/asap7/hcs_bank/base
BANK_LOGS := $(BANK_WORK)/logs/asap7/hcs_bank/base
BANK_REPORTS := $(BANK_WORK)/reports/asap7/hcs_bank/base
BANK_CPUS ?= 0-7
BANK_THREADS ?= 8

# The platform sets its own DONT_USE_CELLS, so the full list goes on the command line.
# DFFHQx4 has no scan twin. SDF* stays usable, so that repair can size the swapped scan flops.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

BANK_ORFS = taskset -c $(BANK_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) NUM_CORES=$(BANK_THREADS) \
  DONT_USE_CELLS='$(BANK_DONT_USE)'

.PHONY: bank-synth bank-floorplan bank-place bank-timing bank-early bank-cts bank-grt bank-route bank-final bank-eco bank-eco-rounds \
  bank-mode-timing \
  bank-gds bank-views bank-image bank-signoff check-floorplan check-floorplan-bad clean-bank

bank-synth:
	$(BANK_ORFS) synth

bank-floorplan: bank-synth
	$(BANK_ORFS) floorplan

# Global placement, scan stitch, port checks and the timing report at SS
bank-place: bank-floorplan
	$(BANK_ORFS) place
	$(MAKE) --no-print-directory bank-timing

bank-timing:
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_3_place_gp_report \
	  PLACE_REPORT_STAGE=3_3_place_gp
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

# Each stage below restarts from the database that the previous one saved.
bank-cts:
	$(BANK_ORFS) do-cts

bank-grt:
	$(BANK_ORFS) do-grt

bank-route:
	$(BANK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

bank-final:
	$(BANK_ORFS) do-finish

# Timing ECO on the routed bank against its extracted wires, then the final stage again
bank-eco:
	$(call eco_round,$(BANK_ORFS),$(BANK_RESULTS))

# Final timing of the routed bank in each sign-off mode, one mode per session
bank-mode-timing:
	for mode in func shift; do \
	  $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/mode_report.tcl RUN_LOG_NAME_STEM=6_mode_report_$$mode \
	    SIGNOFF_MODE=$$mode || exit 1; \
	done

# Run ECO rounds until both sign-off modes meet setup at SS and hold at FF, at most six
# Each round's rerouting leaves misses that only the next extraction shows. The flow's own final
# report also times scan_en at the functional clock, which no sign-off mode does, so the rounds
# judge the modes instead.
bank-eco-rounds:
	for round in 1 2 3 4 5 6; do \
	  $(MAKE) --no-print-directory bank-eco bank-mode-timing || exit 1; \
	  python3 scripts/timing_met.py $(BANK_REPORTS)/6_final_timing_func.rpt \
	    $(BANK_REPORTS)/6_final_timing_shift.rpt; status=$$?; \
	  if [ $$status = 0 ]; then exit 0; elif [ $$status != 1 ]; then exit 1; fi; \
	done; echo "bank-eco-rounds: timing not met after six rounds"; exit 1

bank-gds:
	$(BANK_ORFS) do-gds

# Abstract and Liberty views from the routed bank, one corner per session
BANK_VIEWS := $(BANK_WORK)/views

bank-views:
	for corner in slow fast typ; do \
	  $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_OUT=$(BANK_VIEWS) || exit 1; \
	done

# Picture of the routed bank
bank-image:
	QT_QPA_PLATFORM=offscreen $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hcs_bank/image.tcl \
	  RUN_LOG_NAME_STEM=6_final_image BANK_IMAGE=$(BANK_WORK)/bank.png \
	  OPENROAD_CMD='openroad -gui -exit -no_init -threads 8'

# Sign-off names the synthesized netlist 1_synth.v.
$(BANK_RESULTS)/1_synth.v: $(BANK_RESULTS)/1_2_yosys.v
	ln -sf 1_2_yosys.v $@

bank-signoff: $(BANK_RESULTS)/1_synth.v
	taskset -c $(BANK_CPUS) signoff run signoff/hcs_bank.toml --out build/signoff_bank

bank-early:
	taskset -c $(BANK_CPUS) signoff run signoff/hcs_bank.toml --early $(BANK_RESULTS)/3_place.odb --out build/hcs_bank_early

# Floorplan and scan targets on the placed bank
check-floorplan:
	$(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Show that the check fails on the placed bank with its clk pin moved to the north edge
check-floorplan-bad:
	if $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    CHECK_MOVE_PIN=clk; then \
	  echo "check-floorplan-bad: the check passed a bank with a moved pin"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed the moved pin, as it must"; \
	fi

clean-bank:
	rm -rf $(BANK_WORK)

# Project checks
RTL_FILES = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/hcs_top.json"))["files"]))')

include model/murphi/model.mk
include flow/hcs_top/top.mk
include flow/common/phys_checks.mk
include flow/common/checks.mk

.PHONY: lint function ci top-early-synth

lint:
	verilator --lint-only -Wall --top-module hcs_top scripts/lint.vlt $(RTL_FILES) \
	  model/fakeregfile_128x64.sv model/icg_model.sv

# Testbench, coverage and mutants at both levels, without layout
function:
	signoff run signoff/hcs_bank.toml --only lock,design,bench --out build/function_bank
	signoff run signoff/hcs_top.toml --only lock,design,bench --out build/function_top

# Early sign-off of the top on its synthesized netlist, for CI, which places only the bank
top-early-synth:
	signoff run signoff/hcs_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/hcs_top_early_synth

ci:
	scripts/ci.sh

# Whole build and sign-off
# Each level runs stage by stage, the bank first, since the top is built with its views.
.PHONY: all bank top handoff signoff top-signoff

all:
	$(MAKE) --no-print-directory bank
	$(MAKE) --no-print-directory top
	$(MAKE) --no-print-directory handoff

bank:
	$(MAKE) --no-print-directory bank-place bank-cts bank-grt bank-route bank-final bank-eco-rounds
	$(MAKE) --no-print-directory bank-gds bank-views

top:
	$(MAKE) --no-print-directory top-place top-cts top-grt top-route top-final top-gds

# Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, and SDC per mode of both levels
HANDOFF := $(CURDIR)/build/handoff

handoff:
	for corner in slow fast typ; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_OUT=$(HANDOFF)/hcs_top || exit 1; \
	done
	mkdir -p $(HANDOFF)/hcs_bank
	cp $(BANK_VIEWS)/hcs_bank.lef $(BANK_VIEWS)/hcs_bank_*.lib $(HANDOFF)/hcs_bank/
	for ext in gds v spef; do \
	  cp $(BANK_RESULTS)/6_final.$$ext $(HANDOFF)/hcs_bank/hcs_bank.$$ext || exit 1; \
	  cp $(TOP_RESULTS)/6_final.$$ext $(HANDOFF)/hcs_top/hcs_top.$$ext || exit 1; \
	done
	for mode in func shift; do \
	  $(BANK_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    SIGNOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/hcs_bank/hcs_bank_$$mode.sdc || exit 1; \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    SIGNOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/hcs_top/hcs_top_$$mode.sdc || exit 1; \
	done
	ls -l $(HANDOFF)/hcs_bank $(HANDOFF)/hcs_top

top-signoff: top-power-sources
	taskset -c $(TOP_CPUS) signoff run signoff/hcs_top.toml --out build/signoff_top

# The sign-off command at both levels, and the project's own checks
# The bank is built and signed off before the top is built, so that its sign-off stands whatever
# the top's build gives. Every step after a level's build runs even when an earlier one fails.
signoff:
	status=0; \
	$(MAKE) --no-print-directory fourstate || { echo "signoff: fourstate failed"; status=1; }; \
	if $(MAKE) --no-print-directory bank; then \
	  for step in bank-signoff scan-shift-bank; do \
	    $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	  done; \
	  if $(MAKE) --no-print-directory top handoff; then \
	    for step in top-signoff scan-shift-top phys-checks; do \
	      $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	    done; \
	  else echo "signoff: the top's build failed"; status=1; fi; \
	else echo "signoff: the bank's build failed"; status=1; fi; \
	exit $$status
