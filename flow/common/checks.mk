# Simulation checks

CHECKS_WORK := $(CURDIR)/build/checks_sim
CHECKS_CPUS ?= 12-13
CHECKS_THREADS ?= 2
SCAN_SHIFT = taskset -c $(CHECKS_CPUS) $(PYTHON_EXE) scripts/scan_shift.py --threads $(CHECKS_THREADS)

.PHONY: fourstate fourstate-bad scan-shift-bank scan-shift-bank-bad scan-shift-top

# Control outputs known after reset
fourstate:
	taskset -c $(CHECKS_CPUS) scripts/fourstate.sh --out $(CHECKS_WORK)/fourstate

# Show that the check fails when the port fronts' skid valid loses its reset
FOURSTATE_BAD := $(CHECKS_WORK)/fourstate_bad

fourstate-bad:
	mkdir -p $(FOURSTATE_BAD)
	rm -f $(FOURSTATE_BAD)/simulation.log
	sed "/second_valid <= 1'b0;/d" rtl/hcs_port_front.sv > $(FOURSTATE_BAD)/hcs_port_front.sv
	if cmp -s rtl/hcs_port_front.sv $(FOURSTATE_BAD)/hcs_port_front.sv; then \
	  echo "fourstate-bad: no reset of second_valid found to remove"; exit 1; \
	fi
	taskset -c $(CHECKS_CPUS) scripts/fourstate.sh --out $(FOURSTATE_BAD) \
	  rtl/hcs_port_front.sv=$(FOURSTATE_BAD)/hcs_port_front.sv; \
	if [ $$? -ne 0 ] && grep -q "unknown after reset" $(FOURSTATE_BAD)/simulation.log; then \
	  echo "fourstate-bad: the check failed the register without its reset, as it must"; \
	else \
	  echo "fourstate-bad: the check did not fail the register without its reset"; exit 1; \
	fi

# Shift through every chain of the routed bank
scan-shift-bank:
	$(SCAN_SHIFT) --netlist $(BANK_RESULTS)/6_final.v --out $(CHECKS_WORK)/scan_bank

# Show that the check fails on a copy of the bank with one SI pin moved to another chain
scan-shift-bank-bad:
	mkdir -p $(CHECKS_WORK)/scan_bank_bad
	$(SCAN_SHIFT) --netlist $(BANK_RESULTS)/6_final.v --out $(CHECKS_WORK)/scan_bank_bad --break-chain \
	  > $(CHECKS_WORK)/scan_bank_bad/run.log 2>&1; \
	status=$$?; \
	cat $(CHECKS_WORK)/scan_bank_bad/run.log; \
	if [ $$status -ne 0 ] && grep -q "wrong bits" $(CHECKS_WORK)/scan_bank_bad/run.log; then \
	  echo "scan-shift-bank-bad: the check failed the broken chain, as it must"; \
	else \
	  echo "scan-shift-bank-bad: the check did not fail the broken chain"; exit 1; \
	fi

# Shift through every chain of the routed top, bank chains included
scan-shift-top:
	$(SCAN_SHIFT) --netlist $(TOP_RESULTS)/6_final.v --macro $(BANK_RESULTS)/6_final.v --out $(CHECKS_WORK)/scan_top
