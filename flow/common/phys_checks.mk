# Physical checks over both levels

PHYS_WORK := $(CURDIR)/build/checks_phys
PHYS_CPU ?= 14
PHYS_OPENROAD = taskset -c $(PHYS_CPU) openroad -no_init -no_splash -exit -threads 1
PHYS_STA = taskset -c $(PHYS_CPU) sta -no_init -exit

# Databases and views
PHYS_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
PHYS_BANK_ODB ?= $(BANK_RESULTS)/6_final.odb
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_BANK_NETLIST ?= $(BANK_RESULTS)/6_final.v
FLAT_TOP_PARASITICS ?= $(CURDIR)/build/signoff_top/parasitics
FLAT_BANK_PARASITICS ?= $(CURDIR)/build/signoff_bank/parasitics
FLAT_REGFILE_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# The kit's Liberty for LVT and SLVT comes from the flow's own lists, one corner at a time.
flat_libs = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(BANK_CONFIG) \
  WORK_HOME=$(PHYS_WORK)/orfs print-$(1)_NLDM_LIB_FILES | sed 's/^[^:]*: //')
FLAT_LIBS_SS = $(call flat_libs,WC)
FLAT_LIBS_FF = $(call flat_libs,BC)

FLAT_COMMON = FLAT_REGFILE_LIB=$(FLAT_REGFILE_LIB) FLAT_BUDGETS=signoff/hcs_bank.toml

.PHONY: flat-timing clock-skew utilization vt-share phys-checks phys-checks-bad

# Time the bank alone for its boundary, then both levels flat, at each corner and mode
# Boundaries of an earlier run are removed first, so that a failed bank run leaves none to compare
# against, and the flat run is skipped and counted as failed.
flat-timing:
	mkdir -p $(PHYS_WORK)/flat
	rm -f $(PHYS_WORK)/flat/bank_*.boundary
	status=0; \
	for corner in SS FF; do \
	  if [ $$corner = SS ]; then libs="$(FLAT_LIBS_SS)"; else libs="$(FLAT_LIBS_FF)"; fi; \
	  for mode in func shift; do \
	    echo "flat-timing: bank alone, $$mode $$corner"; \
	    $(FLAT_COMMON) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" FLAT_DESIGN=hcs_bank \
	      FLAT_NETLIST=$(FLAT_BANK_NETLIST) FLAT_SPEF=$(FLAT_BANK_PARASITICS)/$$corner.spef \
	      FLAT_SDC=constraints/hcs_bank.sdc FLAT_BOUNDARY=$(PHYS_WORK)/flat/bank_$${mode}_$$corner.boundary \
	      FLAT_REPORT=$(PHYS_WORK)/flat/bank_$${mode}_$$corner.rpt \
	      $(PHYS_STA) scripts/flat_timing.tcl > $(PHYS_WORK)/flat/bank_$${mode}_$$corner.log 2>&1 || status=1; \
	    tail -n 1 $(PHYS_WORK)/flat/bank_$${mode}_$$corner.log; \
	    if [ ! -s $(PHYS_WORK)/flat/bank_$${mode}_$$corner.boundary ]; then \
	      echo "flat-timing: FAIL, the bank alone wrote no boundary for $$mode $$corner"; status=1; continue; \
	    fi; \
	    echo "flat-timing: top and banks flat, $$mode $$corner"; \
	    $(FLAT_COMMON) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" FLAT_DESIGN=hcs_top \
	      FLAT_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SPEF=$(FLAT_TOP_PARASITICS)/$$corner.spef \
	      FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_PARASITICS)/$$corner.spef \
	      FLAT_SDC=constraints/hcs_top.sdc FLAT_BOUNDARY=$(PHYS_WORK)/flat/bank_$${mode}_$$corner.boundary \
	      FLAT_REPORT=$(PHYS_WORK)/flat/top_$${mode}_$$corner.rpt \
	      $(PHYS_STA) scripts/flat_timing.tcl > $(PHYS_WORK)/flat/top_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^flat_timing: \(FAIL\|PASS\)' $(PHYS_WORK)/flat/top_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# Show the clock arrivals that the flat runs measured
clock-skew:
	status=0; \
	for report in $(PHYS_WORK)/flat/top_func_SS.rpt $(PHYS_WORK)/flat/top_func_FF.rpt; do \
	  if [ -f $$report ]; then \
	    echo "clock-skew: $$report"; sed -n '/^Clock arrival/,/^$$/p' $$report; \
	  else \
	    echo "clock-skew: FAIL, no $$report (run make flat-timing)"; status=1; \
	  fi; \
	done; \
	exit $$status

utilization:
	PHYS_TOP_ODB=$(PHYS_TOP_ODB) PHYS_BANK_ODB=$(PHYS_BANK_ODB) $(PHYS_OPENROAD) scripts/utilization.tcl

vt-share:
	PHYS_TOP_ODB=$(PHYS_TOP_ODB) PHYS_BANK_ODB=$(PHYS_BANK_ODB) $(PHYS_OPENROAD) scripts/vt_share.tcl

phys-checks: utilization vt-share flat-timing clock-skew

# Netlist of the placed top, for flat timing before the top is routed
$(PHYS_WORK)/top_placed/hcs_top_placed.v: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(@D)
	printf '%s\n' "read_db $<" 'set physical {}' \
	  'foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] {' \
	  '  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$$master getName]]} { lappend physical [$$master getName] } } }' \
	  "write_verilog -remove_cells \$$physical $@" > $(@D)/write_netlist.tcl
	$(PHYS_OPENROAD) $(@D)/write_netlist.tcl

# Show that each check fails on a bad input: the placed top with no SPEF, and the bank's
# database given as the top, which holds no banks
phys-checks-bad: $(PHYS_WORK)/top_placed/hcs_top_placed.v
	mkdir -p $(PHYS_WORK)/bad
	if $(FLAT_COMMON) FLAT_CORNER=SS FLAT_MODE=func FLAT_LIBS="$(FLAT_LIBS_SS)" FLAT_DESIGN=hcs_top \
	    FLAT_NETLIST=$< FLAT_SPEF=$(FLAT_TOP_PARASITICS)/SS.spef \
	    FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_PARASITICS)/SS.spef \
	    FLAT_SDC=constraints/hcs_top.sdc FLAT_BOUNDARY=$(PHYS_WORK)/flat/bank_func_SS.boundary \
	    FLAT_REPORT=$(PHYS_WORK)/bad/top_placed_func_SS.rpt $(PHYS_STA) scripts/flat_timing.tcl; then \
	  echo "phys-checks-bad: flat timing passed without a top SPEF"; exit 1; \
	fi
	for script in utilization vt_share; do \
	  if PHYS_TOP_ODB=$(PHYS_BANK_ODB) PHYS_BANK_ODB=$(PHYS_BANK_ODB) $(PHYS_OPENROAD) scripts/$$script.tcl; then \
	    echo "phys-checks-bad: $$script passed a top without banks"; exit 1; \
	  fi; \
	done
	echo "phys-checks-bad: every check failed its bad input, as it must"
