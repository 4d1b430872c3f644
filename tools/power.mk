# idle against full-load standard-cell power, from gate-level activity of the latest layout
POWER ?= build/power
POWER_STAGES ?= $(BUILD)
POWER_SIM := poppy sim --threads 2 -nospecify --two-state=random:1 --two-state-module ospi
POWER_ANALYZER := laypnr -threads 2 -no_splash -exit
# the bench folder: the grade passes its copy
POWER_BENCH ?= tb
# a speed grade's core_clk period in ns; empty for the releases
POWER_CORE_PERIOD ?=
POWER_TOOLS = --simulator "$(POWER_SIM)" --analyzer "$(POWER_ANALYZER)" --bench-dir $(POWER_BENCH) \
  $(if $(POWER_CORE_PERIOD),--core-period $(POWER_CORE_PERIOD))

POWER_RECORDED = --fullload-activity $(POWER)/fullload/nets.vcd --workload-activity $(POWER)/workload/nets.vcd

.PHONY: idle-ratio idle-ratio-fails

idle-ratio:
	@mkdir -p $(POWER)
	@$(PYTHON) scripts/check_idle_power.py --stage-dir $(POWER_STAGES) $(POWER_TOOLS) --out $(POWER) > $(POWER)/check.txt; \
	  status=$$?; cat $(POWER)/check.txt; exit $$status

# the check must fail on the full-load activity taken as idle, and on an idle run whose
# clock gates are held open by a script under tests/cases; both take the layout that
# idle-ratio copied, since the recorded activity belongs to it
idle-ratio-fails:
	@for run in fullload workload; do \
	  test -f $(POWER)/$$run/nets.vcd || { echo "idle-ratio-fails: run idle-ratio first, $(POWER)/$$run/nets.vcd is missing"; exit 1; }; \
	done
	@test -d $(POWER)/design || { echo "idle-ratio-fails: no layout copy in $(POWER)/design"; exit 1; }
	@mkdir -p $(POWER)/fails
	@dir=$(POWER)/fails/fullload_as_idle; mkdir -p $$dir; \
	  if $(PYTHON) scripts/check_idle_power.py --stage-dir $(POWER)/design $(POWER_TOOLS) --out $$dir \
	    --idle-activity $(POWER)/fullload/nets.vcd $(POWER_RECORDED) > $$dir/check.txt; then \
	    cat $$dir/check.txt; echo "fullload_as_idle: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -q '^FIGURE idle_ratio_pct' $$dir/check.txt || { cat $$dir/check.txt; echo "fullload_as_idle: failed before a ratio"; exit 1; }; \
	  grep -E '^(FIGURE idle_ratio|idle power)' $$dir/check.txt | sed "s/^/fullload_as_idle: /"
	@for case in tests/cases/idle_*.sed; do \
	  name=$$(basename $$case .sed); \
	  dir=$(POWER)/fails/$$name; mkdir -p $$dir; \
	  if $(PYTHON) scripts/check_idle_power.py --stage-dir $(POWER)/design $(POWER_TOOLS) --out $$dir \
	    --idle-netlist-script $$case $(POWER_RECORDED) > $$dir/check.txt; then \
	    cat $$dir/check.txt; echo "$$name: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -q '^FIGURE idle_ratio_pct' $$dir/check.txt || { cat $$dir/check.txt; echo "$$name: failed before a ratio"; exit 1; }; \
	  grep -E '^(FIGURE idle_ratio|idle power)' $$dir/check.txt | sed "s/^/$$name: /"; \
	done
