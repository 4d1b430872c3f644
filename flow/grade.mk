# The 900 MHz speed grade (release 1.2): release 1.1's patched RTL implemented again
# for a core_clk period of 1,111 ps, in release 1.1's outline and pins, in a folder of
# its own, so that releases 1.0 and 1.1 rebuild unchanged beside it.
GRADE := build/g900
GRADE_BUILD := $(GRADE)/flow
GRADE_CORE_PERIOD := 1111
GRADE_CORE_PERIOD_NS := 1.111
GRADE_FILE := flow/grade_900.tcl
GRADE_SCHEDULE := doc/schedule_900.rst
GRADE_DESIGN := $(GRADE)/design.json
# release 1.1's abstract, against which the grade's pins and outline are checked
RELEASE_LEF := build/handoff/$(TOP).lef
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL_SOURCES="$(ECO_RTL_SOURCES)" \
  GRADE_PERIOD=$(GRADE_CORE_PERIOD) GRADE_SETTINGS=$(GRADE_FILE) SCHEDULE_DOC=$(GRADE_SCHEDULE)

GRADE_STAGES := synth floorplan place cts groute route final gds picture skew gating
.PHONY: $(addprefix grade-,$(GRADE_STAGES)) grade-design grade-checks grade-ci-flow grade-signoff-early \
  grade-handoff grade-equivalence

# release 1.1's design description with core_clk at the grade's period, so that the
# sign-off's bench runs at 1.111 ns
$(GRADE_DESIGN): eco/design.json flow/grade.mk
	@mkdir -p $(@D)
	$(PYTHON) -c "import json, sys; design = json.load(open('eco/design.json')); \
	  clocks = [clock for clock in design['clocks'] if clock['port'] == 'core_clk']; \
	  assert len(clocks) == 1, 'no core_clk in eco/design.json'; \
	  clocks[0].update(period_ns=$(GRADE_CORE_PERIOD_NS), target_ns=$(GRADE_CORE_PERIOD_NS)); \
	  json.dump(design, open('$@', 'w'), indent=2)"

grade-design: $(GRADE_DESIGN) eco-rtl

# each stage of the release's flow, in the grade's folder
$(addprefix grade-,$(GRADE_STAGES)): eco-rtl
	$(GRADE_MAKE) $(patsubst grade-%,%,$@)

# the flow through global placement with its checks, as CI runs it
grade-ci-flow: eco-rtl
	$(GRADE_MAKE) ci-flow

grade-signoff-early: eco-rtl grade-design
	$(GRADE_MAKE) place
	$(SIGNOFF) run signoff/$(TOP)_900.toml --early $(GRADE_BUILD)/placed.def

grade-equivalence: eco-rtl
	$(GRADE_MAKE) equivalence EQCHECK_DIR=$(GRADE)/eqcheck EQCHECK_RTL="$(ECO_RTL_SOURCES)"

# every own check on the grade's database: schedule, gating, floorplan and scan against
# release 1.1's abstract, four-state run, cell shares, scan shift, the proofs, the bench's
# internal monitors and the idle ratio at the grade's period
grade-checks: eco-rtl grade-gds
	@status=0; \
	$(GRADE_MAKE) -k skew gating || status=1; \
	$(ECO_MAKE) $(RELEASE_LEF) || status=1; \
	FLOW_GRADE_SETTINGS=$(GRADE_FILE) $(PYTHON) scripts/check_floorplan.py $(GRADE_BUILD)/final.def \
	  --start $(GRADE_BUILD)/floorplan.def --limits signoff/$(TOP)_900.limits.toml \
	  --reference $(RELEASE_LEF) > $(GRADE_BUILD)/check_floorplan.txt || status=1; \
	tail -1 $(GRADE_BUILD)/check_floorplan.txt; \
	$(MAKE) --no-print-directory -k checks CHECKS=$(GRADE)/checks CHECKS_RTL="$(ECO_RTL_SOURCES)" \
	  CELLS_DEF=$(GRADE_BUILD)/final.def SCAN_NETLIST=$(GRADE_BUILD)/final.v SCAN_CHAINS=$(GRADE_BUILD)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory proofs PROOF_RTL=$(CURDIR)/$(ECO)/rtl PROOF_OUT=$(CURDIR)/$(GRADE)/proofs || status=1; \
	$(MAKE) --no-print-directory monitors SIM_RTL_DIR=$(ECO)/rtl SIM_TB_DIR=$(ECO)/tb MONITOR_DESIGN=$(GRADE_DESIGN) \
	  SIM_PERIOD=$(GRADE_CORE_PERIOD_NS) MONITOR_DIR=$(GRADE)/monitors || status=1; \
	$(GRADE_MAKE) idle-ratio POWER=$(GRADE)/power POWER_BENCH=$(ECO)/tb POWER_CORE_PERIOD=$(GRADE_CORE_PERIOD_NS) || status=1; \
	exit $$status

# the grade's hand-off views, as release 1.1's
grade-handoff: eco-rtl grade-gds
	$(GRADE_MAKE) handoff-views HANDOFF=build/handoff-900
