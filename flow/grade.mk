# The 900 MHz speed grade: the release's RTL implemented again for a core_clk period of
# 1,111 ps, in the release's outline and pins, in a folder of its own.
GRADE := build/g900
GRADE_BUILD := $(GRADE)/flow
GRADE_CORE_PERIOD := 1111
GRADE_CORE_PERIOD_NS := 1.111
GRADE_FILE := flow/grade_900.tcl
GRADE_SCHEDULE := doc/schedule_900.rst
GRADE_DESIGN := $(GRADE)/design.json
# the release's abstract, against which the grade's pins and outline are checked
RELEASE_LEF := build/handoff/$(TOP).lef
GRADE_RTL_SOURCES = $(GRADE)/rtl/ospi_pkg.sv $(filter-out $(GRADE)/rtl/ospi_pkg.sv,$(sort $(wildcard $(GRADE)/rtl/*.sv)))
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL_SOURCES="$(GRADE_RTL_SOURCES)" \
  GRADE_PERIOD=$(GRADE_CORE_PERIOD) GRADE_SETTINGS=$(GRADE_FILE) SCHEDULE_DOC=$(GRADE_SCHEDULE) OWN_CONFIG=$(TOP)_900

GRADE_STAGES := synth floorplan place cts groute route final gds picture skew gating gray-spread
.PHONY: $(addprefix grade-,$(GRADE_STAGES)) grade-rtl grade-design grade-checks grade-ci-flow \
  grade-signoff-early grade-handoff

# copies of the release's RTL and bench, the grade's own, so that a change to either
# during a grade's run cannot mix two versions
$(GRADE)/rtl.sha256: FORCE
	$(call stamp,$@,$(RTL_SOURCES),)

$(GRADE)/rtl/ospi.sv: $(GRADE)/rtl.sha256
	@rm -rf $(GRADE)/rtl && mkdir -p $(GRADE) && cp -r rtl $(GRADE)/rtl

$(GRADE)/tb.sha256: FORCE
	$(call stamp,$@,$(wildcard tb/*.sv),)

$(GRADE)/tb/ospi_tb.sv: $(GRADE)/tb.sha256
	@rm -rf $(GRADE)/tb && mkdir -p $(GRADE) && cp -r tb $(GRADE)/tb

grade-rtl: $(GRADE)/rtl/ospi.sv $(GRADE)/tb/ospi_tb.sv

# the release's design description with the grade's copies and core_clk at the grade's
# period, so that the sign-off's bench runs at 1.111 ns
$(GRADE_DESIGN): design.json flow/grade.mk
	@mkdir -p $(@D)
	$(PYTHON) -c "import json; design = json.load(open('design.json')); \
	  clocks = [clock for clock in design['clocks'] if clock['port'] == 'core_clk']; \
	  assert len(clocks) == 1, 'no core_clk in design.json'; \
	  clocks[0].update(period_ns=$(GRADE_CORE_PERIOD_NS), target_ns=$(GRADE_CORE_PERIOD_NS)); \
	  moved = lambda files: ['$(GRADE)/' + name for name in files]; \
	  design['files'] = moved(design['files']); design['bench']['files'] = moved(design['bench']['files']); \
	  json.dump(design, open('$@', 'w'), indent=2)"

grade-design: $(GRADE_DESIGN) grade-rtl

# each stage of the release's flow, in the grade's folder
$(addprefix grade-,$(GRADE_STAGES)): grade-rtl
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

# the flow through global placement with its checks, as CI runs it
grade-ci-flow: grade-rtl
	$(GRADE_MAKE) ci-flow

grade-signoff-early: grade-design
	$(GRADE_MAKE) place
	$(SIGNOFF) run signoff/$(TOP)_900.toml --early $(GRADE_BUILD)/placed.def

# every own check on the grade's database: schedule, gating, floorplan and scan against
# the release's abstract, four-state run, cell shares, scan shift, the proofs, the bench's
# internal monitors and the idle ratio at the grade's period
grade-checks: grade-design grade-gds $(BUILD)/final.gds
	@status=0; \
	$(GRADE_MAKE) -k skew gating gray-spread || status=1; \
	$(MAKE) --no-print-directory $(RELEASE_LEF) || status=1; \
	FLOW_GRADE_SETTINGS=$(GRADE_FILE) $(PYTHON) scripts/check_floorplan.py $(GRADE_BUILD)/final.def \
	  --start $(GRADE_BUILD)/floorplan.def --limits signoff/$(TOP)_900.limits.toml \
	  --reference $(RELEASE_LEF) > $(GRADE_BUILD)/check_floorplan.txt || status=1; \
	tail -1 $(GRADE_BUILD)/check_floorplan.txt; \
	$(MAKE) --no-print-directory grade-reference-fails || status=1; \
	$(MAKE) --no-print-directory -k checks CHECKS=$(GRADE)/checks CHECKS_RTL="$(GRADE_RTL_SOURCES)" \
	  CELLS_DEF=$(GRADE_BUILD)/final.def SCAN_NETLIST=$(GRADE_BUILD)/final.v SCAN_CHAINS=$(GRADE_BUILD)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory proofs PROOF_RTL=$(CURDIR)/$(GRADE)/rtl PROOF_OUT=$(CURDIR)/$(GRADE)/proofs \
	  PROOF_CLOCKS=gray_link_clocks_900.v || status=1; \
	$(MAKE) --no-print-directory monitors SIM_RTL_DIR=$(GRADE)/rtl SIM_TB_DIR=$(GRADE)/tb MONITOR_DESIGN=$(GRADE_DESIGN) \
	  SIM_PERIOD=$(GRADE_CORE_PERIOD_NS) MONITOR_DIR=$(GRADE)/monitors || status=1; \
	$(GRADE_MAKE) idle-ratio POWER=$(GRADE)/power POWER_BENCH=$(GRADE)/tb POWER_CORE_PERIOD=$(GRADE_CORE_PERIOD_NS) || status=1; \
	exit $$status

# The check against the release's abstract must reject a copy in which two pins trade
# places.
.PHONY: grade-reference-fails
grade-reference-fails:
	@mkdir -p $(GRADE)/cases
	@sed -E -f tests/cases/reference_swap.sed $(RELEASE_LEF) > $(GRADE)/cases/reference_swap.lef
	@if cmp -s $(RELEASE_LEF) $(GRADE)/cases/reference_swap.lef; then echo "reference_swap: the script changes nothing"; exit 1; fi
	@if FLOW_GRADE_SETTINGS=$(GRADE_FILE) $(PYTHON) scripts/check_floorplan.py $(GRADE_BUILD)/final.def \
	  --start $(GRADE_BUILD)/floorplan.def --limits signoff/$(TOP)_900.limits.toml \
	  --reference $(GRADE)/cases/reference_swap.lef > $(GRADE)/cases/reference_swap.txt; then \
	  echo "reference_swap: accepted, but it must fail"; exit 1; \
	fi
	@name=reference_swap; grep '^FAIL reference' $(GRADE)/cases/reference_swap.txt | $(EXPECTED_REJECTION)

# the grade's hand-off views, as the release's
grade-handoff: grade-gds
	$(GRADE_MAKE) handoff-views HANDOFF=build/handoff-900 HANDOFF_POWER=doc/power_900.rst
