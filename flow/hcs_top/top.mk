# Top level

TOP_CONFIG := $(CURDIR)/flow/hcs_top/config.mk
TOP_WORK := $(CURDIR)/build/hcs_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/hcs_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/hcs_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/hcs_top/base
TOP_CPUS ?= 8-13
TOP_THREADS ?= 6
# Repair at global route (grt_repair.tcl), off by default. It repairs against a scaled placement
# estimate that knows no layers: in run r038 it took TNS at global route from -41.1 to -10.1 ns but
# the worst path only from -124.3 to -111.9 ps, and the routed top read -262.4 ps, so the routed top
# is repaired by the ECO on its extraction instead.
TOP_GRT_REPAIR ?= 0

# The platform sets its own DONT_USE_CELLS, so the full list goes on the command line.
# DFFHQx4 has no scan twin, and the flow swaps flops for SDFH itself.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Bank views
# The full flow takes the abstract and Liberty views of the routed bank, one corner per session
# (bank-views). CI has only a placed bank, so it sets BANK_ABSTRACT_SOURCE = 3_place and the
# views are written from that placement instead, to the same folder.
BANK_ABSTRACT_SOURCE ?= 6_final
TOP_VIEWS := $(BANK_VIEWS)
ifeq ($(BANK_ABSTRACT_SOURCE),6_final)

$(TOP_VIEWS)/hcs_bank_slow.lib $(TOP_VIEWS)/hcs_bank_fast.lib $(TOP_VIEWS)/hcs_bank_typ.lib &: \
  $(BANK_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory bank-views
else
BANK_VIEW_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(TOP_WORK)/views_work NUM_CORES=$(TOP_THREADS) \
  BANK_ODB=$(BANK_RESULTS)/$(BANK_ABSTRACT_SOURCE).odb BANK_VIEWS=$(TOP_VIEWS) \
  RUN_SCRIPT=$(CURDIR)/flow/hcs_top/abstract.tcl \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

$(TOP_VIEWS)/hcs_bank_%.lib: $(BANK_RESULTS)/$(BANK_ABSTRACT_SOURCE).odb
	$(BANK_VIEW_ORFS) run CORNERS=$* RUN_LOG_NAME_STEM=abstract_$*
endif

TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' BANK_VIEWS=$(TOP_VIEWS)

.PHONY: top-views top-synth top-floorplan top-place top-timing top-congestion top-early top-image check-top-floorplan \
  top-cts top-grt top-grt-repair top-regrid top-route top-final top-eco top-eco-retry top-eco-route top-gds top-power-sources clean-top

top-views: $(TOP_VIEWS)/hcs_bank_slow.lib $(TOP_VIEWS)/hcs_bank_fast.lib $(TOP_VIEWS)/hcs_bank_typ.lib

top-synth: top-views
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

# Global placement, scan stitch, placement checks and the timing report at SS
TOP_TIMING = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_place_report

top-place: top-floorplan
	$(TOP_ORFS) place
	$(TOP_TIMING)

top-timing:
	$(TOP_TIMING)

# Global route of the placement, with its congestion map and per-layer usage
top-congestion:
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hcs_top/congestion.tcl \
	  RUN_LOG_NAME_STEM=3_place_congestion OPENROAD_CMD='openroad -gui -exit -no_init -threads $(TOP_THREADS)'

# Each stage below restarts from the database that the previous one saved.
top-cts:
	$(TOP_ORFS) do-cts

top-grt:
	$(TOP_ORFS) do-grt
	if [ "$(TOP_GRT_REPAIR)" = 1 ]; then $(MAKE) --no-print-directory top-grt-repair; fi

# Repair with the global route's parasitics (grt_repair.tcl says why), from the unrepaired copy;
# top-grt runs it only with TOP_GRT_REPAIR = 1 (config.mk says why)
top-grt-repair:
	test -f $(TOP_RESULTS)/5_1_grt_unrepaired.odb -a $(TOP_RESULTS)/5_1_grt_unrepaired.odb -nt $(TOP_RESULTS)/4_cts.odb || \
	  cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_unrepaired.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hcs_top/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair

# Rebuild the grid of a placed database after a grid change (regrid.tcl says why)
REGRID_STAGE ?= 5_1_grt
top-regrid:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hcs_top/regrid.tcl REGRID_STAGE=$(REGRID_STAGE) \
	  RUN_LOG_NAME_STEM=regrid_$(REGRID_STAGE)

top-route:
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final:
	$(TOP_ORFS) do-finish

# Timing ECO on the routed top, with the bank's ECO script; no round has yet given a routed top (run
# r045's detailed route of its changed nets did not converge)
# The top routes the ECO's nets in a session of its own (ECO_ROUTE_IN_SESSION = 0, eco.tcl says
# why). A router stop on a pin without access (DRT-1231) leaves the nets that it names on the access
# list, and make top-eco-retry runs the ECO again from the route before it, with their wires destroyed.
top-eco:
	rm -f $(TOP_RESULTS)/5_4_eco_access_nets.txt
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(MAKE) --no-print-directory top-eco-route

top-eco-retry:
	cp $(TOP_RESULTS)/5_route_before_eco.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_retry
	$(MAKE) --no-print-directory top-eco-route

# The ECO's detailed route from the guides that its session saved, then the final stage;
# TOP_THREADS sets the router's threads and so its memory
top-eco-route:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	$(TOP_ORFS) do-finish

top-gds:
	$(TOP_ORFS) do-gds

# Grid cleanup on a routed database built before pdn_cleanup.tcl (that file says why): on 5_route,
# then make top-final; on 6_final, then make top-gds
PDN_CLEANUP_STAGE ?= 5_route
top-pdn-cleanup:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hcs_top/pdn_cleanup_stage.tcl PDN_CLEANUP_STAGE=$(PDN_CLEANUP_STAGE) \
	  RUN_LOG_NAME_STEM=pdn_cleanup_$(PDN_CLEANUP_STAGE)

# Bump feed points for the drop analysis, written into the top's sign-off configuration
top-power-sources:
	SOURCES_ODB=$(TOP_RESULTS)/6_final.odb SOURCES_CONFIG=$(CURDIR)/signoff/hcs_top.toml \
	  taskset -c $(TOP_CPUS) openroad -no_init -no_splash -exit -threads 1 $(CURDIR)/scripts/bump_sources.tcl

top-early:
	signoff run signoff/hcs_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/hcs_top_early

# Floorplan and scan targets on the placed top
check-top-floorplan:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_top_floorplan.tcl RUN_LOG_NAME_STEM=check_top_floorplan

# Picture of the placed top (TOP_IMAGE_STAGE = 5_2_route, say, for another stage's database)
TOP_IMAGE_STAGE ?= 3_place
top-image:
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hcs_top/image.tcl \
	  TOP_IMAGE_STAGE=$(TOP_IMAGE_STAGE) RUN_LOG_NAME_STEM=$(TOP_IMAGE_STAGE)_image OPENROAD_CMD='openroad -gui -exit -no_init -threads $(TOP_THREADS)'

clean-top:
	rm -rf $(TOP_WORK)
