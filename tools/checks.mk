# four-state reset check, cell mix and hold buffers, scan shift
CHECKS := build/checks
CHECKS_SIM := poppy sim --threads 4
CHECKS_RTL := rtl/ospi_pkg.sv $(filter-out rtl/ospi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECKS_MODELS := $(sort $(wildcard sim/*.v))
PYTHON ?= python3

CELLS_DEF ?= build/flow/placed.def
SCAN_NETLIST ?= build/flow/placed.v
SCAN_CHAINS ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_OPTIONS = $(if $(wildcard $(SCAN_CHAINS)),--chains $(SCAN_CHAINS)) \
  $(addprefix --macro-model ,$(CHECKS_MODELS)) --simulator "$(CHECKS_SIM) -nospecify"

.PHONY: checks checks-fails xprop xprop-fails cells cells-fails scan-shift scan-fails

checks: xprop cells scan-shift

checks-fails: xprop-fails cells-fails scan-fails

# no control output unknown after reset, from an X start
xprop:
	@mkdir -p $(CHECKS)/xprop
	@printf '%s\n' tests/xprop_tb.sv $(CHECKS_RTL) $(CHECKS_MODELS) > $(CHECKS)/xprop/files.f
	@$(CHECKS_SIM) -f $(CHECKS)/xprop/files.f --top xprop_tb > $(CHECKS)/xprop/sim.log 2>&1; \
	  status=$$?; \
	  grep '^xprop:' $(CHECKS)/xprop/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^xprop: PASS' $(CHECKS)/xprop/sim.log; then \
	    echo "xprop: FAIL (status $$status, see $(CHECKS)/xprop/sim.log)"; exit 1; \
	  fi

# each sed script under tests/cases takes a reset out of a copy of the RTL, and the check must fail
xprop-fails:
	@for case in tests/cases/xprop_*.sed; do \
	  name=$$(basename $$case .sed); \
	  dir=$(CHECKS)/xprop_fails/$$name; \
	  rm -rf $$dir; mkdir -p $$dir/rtl; \
	  for file in $(CHECKS_RTL); do sed -f $$case $$file > $$dir/$$file; done; \
	  if diff -rq rtl $$dir/rtl > /dev/null; then echo "$$name: the script changes no RTL file"; exit 1; fi; \
	  printf '%s\n' tests/xprop_tb.sv $(addprefix $$dir/,$(CHECKS_RTL)) $(CHECKS_MODELS) > $$dir/files.f; \
	  $(CHECKS_SIM) -f $$dir/files.f --top xprop_tb > $$dir/sim.log 2>&1; \
	  status=$$?; \
	  grep '^xprop: FAIL' $$dir/sim.log | $(EXPECTED_REJECTION); \
	  if [ $$status -eq 0 ] || ! grep -q '^xprop: FAIL' $$dir/sim.log; then \
	    echo "$$name: accepted (status $$status), but it must fail"; exit 1; \
	  fi; \
	done

# SLVT share and hold buffer area of the placed or routed layout
cells:
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/check_cells.py $(CELLS_DEF) > $(CHECKS)/cells.txt; \
	  status=$$?; cat $(CHECKS)/cells.txt; exit $$status

cells-fails:
	@mkdir -p $(CHECKS)/cells_fails
	@$(PYTHON) scripts/check_cells.py tests/cases/cells_good.def > $(CHECKS)/cells_fails/cells_good.txt \
	  || { cat $(CHECKS)/cells_fails/cells_good.txt; echo "cells_good: rejected, but it must pass"; exit 1; }
	@for case in tests/cases/cells_bad*.def; do \
	  name=$$(basename $$case .def); \
	  if $(PYTHON) scripts/check_cells.py $$case > $(CHECKS)/cells_fails/$$name.txt; then \
	    echo "$$name: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -E '^(FAIL|ERROR)' $(CHECKS)/cells_fails/$$name.txt | $(EXPECTED_REJECTION); \
	done

# shift through every chain of the stitched netlist
scan-shift:
	@test -f $(SCAN_NETLIST) || { echo "scan shift: FAIL, $(SCAN_NETLIST) is missing"; exit 1; }
	@$(PYTHON) scripts/check_scan.py $(SCAN_NETLIST) --out $(CHECKS)/scan $(SCAN_OPTIONS)

# each awk script under tests/cases breaks a copy of the netlist, and the shift must fail
scan-fails:
	@test -f $(SCAN_NETLIST) || { echo "scan shift: FAIL, $(SCAN_NETLIST) is missing"; exit 1; }
	@for case in tests/cases/scan_*.awk; do \
	  name=$$(basename $$case .awk); \
	  dir=$(CHECKS)/scan_fails/$$name; \
	  mkdir -p $$dir; \
	  awk -f $$case $(SCAN_NETLIST) > $$dir/netlist.v; \
	  if cmp -s $(SCAN_NETLIST) $$dir/netlist.v; then echo "$$name: the script changes nothing"; exit 1; fi; \
	  if $(PYTHON) scripts/check_scan.py $$dir/netlist.v --out $$dir $(SCAN_OPTIONS) > $$dir/check.txt; then \
	    cat $$dir/check.txt; echo "$$name: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -E 'FAIL|ERROR|SI of' $$dir/check.txt | $(EXPECTED_REJECTION); \
	done
