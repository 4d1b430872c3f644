include tools/tools.mk

TOP := ospi
BUILD := build/flow
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
RTL_SOURCES ?= rtl/ospi_pkg.sv $(filter-out rtl/ospi_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# A bad input's expected rejection: its FAIL and ERROR lines are printed in lower case
# under the case's name, so that the log's upper-case FAIL lines are real failures only.
EXPECTED_REJECTION = sed -E 's/\<(FAIL|ERROR)\>/\L\1/g; s/^/'"$$name"': bad input rejected as expected: /'

# An own check, judged against the open items of signoff/pending; OWN_CONFIG names the
# configuration in the rows' keys (the grade passes its own)
OWN_CONFIG ?= $(TOP)
OWN_CHECK = $(PYTHON) scripts/own_check.py --pending signoff/pending

# A speed grade gives its core_clk period in ps and its own settings file, which the
# constraints and every flow script read from the environment. The releases give neither.
GRADE_PERIOD :=
GRADE_SETTINGS :=
ifneq ($(GRADE_PERIOD),)
export CORE_CLK_PERIOD := $(GRADE_PERIOD)
else
unexport CORE_CLK_PERIOD
endif
ifneq ($(GRADE_SETTINGS),)
export FLOW_GRADE_SETTINGS := $(GRADE_SETTINGS)
else
unexport FLOW_GRADE_SETTINGS
endif
SETTINGS := flow/settings.tcl $(GRADE_SETTINGS)
GRADE_STAMP := $(if $(GRADE_PERIOD), period $(GRADE_PERIOD))

FLOW_ENV := FLOW_RESULTS=$(BUILD) FLOW_SDC=$(FUNC_SDC)
SETUP_SCRIPTS := $(SETTINGS) flow/setup.tcl
# release 1.1's pins, which every later layout keeps (scripts/pin_table.py wrote the table
# from release 1.1's routed database)
PIN_TABLE := flow/pins_release_1_1.txt
FLOORPLAN_SCRIPTS := $(SETUP_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(PIN_TABLE)
PLACE_SCRIPTS := $(SETUP_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl
STAGE_SCRIPTS := $(SETTINGS) flow/corners.tcl $(FLOW_HOOKS)
CTS_SCRIPTS := $(STAGE_SCRIPTS) flow/cts.tcl flow/skew.tcl flow/shift.tcl
ROUTE_SCRIPTS := $(STAGE_SCRIPTS) flow/route.tcl flow/skew.tcl
DETAIL_SCRIPTS := $(STAGE_SCRIPTS) flow/detail.tcl flow/detail_mode.tcl
FINAL_SCRIPTS := $(STAGE_SCRIPTS) flow/final.tcl flow/final_mode.tcl flow/skew.tcl

.PHONY: all synth floorplan place cts groute route final gds skew skew-fails signoff-layout signoff picture check check-fails ci-flow signoff-early ci clean FORCE
.DELETE_ON_ERROR:
all: place

# A stage runs again when the sha256 of its inputs changes, not their dates, because
# its stamp file is rewritten only when the sums differ.
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@echo "$(3)" >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
$(BUILD)/synth.sha256: FORCE
	$(call stamp,$@,$(RTL_SOURCES) tools/synth.tcl $(SETTINGS) $(FUNC_SDC),$(SYNTH_VERSION)$(GRADE_STAMP))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth.sha256
	@mkdir -p $(@D)
	$(call run_synthesis,$(TOP),$@.new,$(FUNC_SDC),$(RTL_SOURCES),$(@D)/synth.log)
	@mv $@.new $@

synth: $(BUILD)/synth/$(TOP).v

# floorplan, scan swap and power grid
$(BUILD)/floorplan.sha256: $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$@,$< $(FLOORPLAN_SCRIPTS) $(FUNC_SDC),$(PNR_VERSION)$(GRADE_STAMP))

$(BUILD)/floorplan.def: $(BUILD)/floorplan.sha256
	$(FLOW_ENV) FLOW_NETLIST=$(BUILD)/synth/$(TOP).v $(PNR) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(BUILD)/floorplan.log
	@grep 'floorplan:' $(BUILD)/floorplan.log

floorplan: $(BUILD)/floorplan.def

# global placement, scan stitch and timing at the slow corner
$(BUILD)/place.sha256: $(BUILD)/floorplan.def FORCE
	$(call stamp,$@,$< $(PLACE_SCRIPTS) $(FUNC_SDC),$(PNR_VERSION)$(GRADE_STAMP))

$(BUILD)/placed.def: $(BUILD)/place.sha256
	$(FLOW_ENV) $(PNR) flow/place.tcl > $(BUILD)/place.log 2>&1 \
	  || { tail -20 $(BUILD)/place.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(BUILD)/place.log
	@cat $(BUILD)/placed_timing.txt

place: $(BUILD)/placed.def

# clock trees, the skew schedule and repair at both corners, then hold of the shift paths
$(BUILD)/cts.sha256: $(BUILD)/placed.def FORCE
	$(call stamp,$@,$< $(CTS_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC),$(PNR_VERSION)$(GRADE_STAMP))

$(BUILD)/cts.def: $(BUILD)/cts.sha256
	$(STAGE_ENV) FLOW_SDC=$(FUNC_SDC) $(PNR) flow/cts.tcl > $(BUILD)/cts.log 2>&1 \
	  || { tail -20 $(BUILD)/cts.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(BUILD)/cts.log
	$(STAGE_ENV) FLOW_SDC=$(SHIFT_SDC) $(PNR) flow/shift.tcl > $(BUILD)/shift.log 2>&1 \
	  || { tail -20 $(BUILD)/shift.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(BUILD)/shift.log
	@cat $(BUILD)/cts_timing.txt $(BUILD)/cts_timing_shift.txt

cts: $(BUILD)/cts.def

# global route, judged before the detailed route
$(BUILD)/groute.sha256: $(BUILD)/cts.def FORCE
	$(call stamp,$@,$< $(ROUTE_SCRIPTS) $(FUNC_SDC),$(PNR_VERSION)$(GRADE_STAMP))

$(BUILD)/grouted.def: $(BUILD)/groute.sha256
	$(STAGE_ENV) FLOW_SDC=$(FUNC_SDC) $(PNR) flow/route.tcl > $(BUILD)/groute.log 2>&1 \
	  || { tail -20 $(BUILD)/groute.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(BUILD)/groute.log
	@cat $(BUILD)/grouted_timing.txt

groute: $(BUILD)/grouted.def

# detailed route
$(BUILD)/route.sha256: $(BUILD)/grouted.def FORCE
	$(call stamp,$@,$< $(DETAIL_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC),$(PNR_VERSION)$(GRADE_STAMP))

$(BUILD)/routed.def: $(BUILD)/route.sha256
	$(STAGE_ENV) FLOW_SDC=$(FUNC_SDC) $(PNR) flow/detail.tcl > $(BUILD)/route.log 2>&1 \
	  || { tail -20 $(BUILD)/route.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(BUILD)/route.log
	$(STAGE_ENV) FLOW_SDC=$(SHIFT_SDC) $(PNR) flow/detail_mode.tcl > $(BUILD)/route_shift.log 2>&1 \
	  || { tail -20 $(BUILD)/route_shift.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(BUILD)/route_shift.log
	@echo "route: $$(grep -c 'violation type' $(BUILD)/routed_drc.rpt) violations left"

route: $(BUILD)/routed.def

# fill, the final DEF and netlist, extraction and timing of both modes at both corners
$(BUILD)/final.sha256: $(BUILD)/routed.def FORCE
	$(call stamp,$@,$< $(FINAL_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC),$(PNR_VERSION)$(GRADE_STAMP))

$(BUILD)/final.def: $(BUILD)/final.sha256
	$(STAGE_ENV) FLOW_SDC=$(FUNC_SDC) $(PNR) flow/final.tcl > $(BUILD)/final.log 2>&1 \
	  || { tail -20 $(BUILD)/final.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(BUILD)/final.log
	$(STAGE_ENV) FLOW_SDC=$(SHIFT_SDC) $(PNR) flow/final_mode.tcl > $(BUILD)/final_shift.log 2>&1 \
	  || { tail -20 $(BUILD)/final_shift.log; exit 1; }
	@cat $(BUILD)/final_timing.txt $(BUILD)/final_timing_shift.txt

final: $(BUILD)/final.def

# the layout with the cells' own GDS; the macros have none
$(BUILD)/final.gds: $(BUILD)/final.def scripts/gds_merge.py
	$(PYTHON_KLAYOUT) scripts/gds_merge.py $< $(BUILD)/final.new.gds > $(BUILD)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/gds.log; exit 1; }
	@mv $(BUILD)/final.new.gds $@
	@tail -1 $(BUILD)/gds.log

gds: $(BUILD)/final.gds

# worst slack into and out of each scheduled group, one corner a session, since a
# session with both corners mixes them in some figures
SKEW_SLACK_SCRIPTS := $(SETTINGS) flow/skew_slack.tcl
SKEW_SLACK := $(BUILD)/skew_slack_slow.txt $(BUILD)/skew_slack_fast.txt

$(BUILD)/skew_slack_%.txt: $(BUILD)/final.def $(SKEW_SLACK_SCRIPTS) $(FUNC_SDC)
	FLOW_RESULTS=$(BUILD) FLOW_SDC=$(FUNC_SDC) SKEW_CORNER=$* $(PNR) flow/skew_slack.tcl > $(BUILD)/skew_slack_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/skew_slack_$*.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(BUILD)/skew_slack_$*.log

.PHONY: skew-slack
skew-slack: $(SKEW_SLACK)

# insertion delay, skew and the schedule of the routed design, with each group's balance
# point; a speed grade has its own schedule document
SCHEDULE_DOC ?= doc/schedule.rst
skew: $(BUILD)/final.def $(SKEW_SLACK)
	@$(PYTHON) scripts/check_skew.py $(BUILD)/final_clock_arrivals.txt --slack $(SKEW_SLACK) --schedule $(SCHEDULE_DOC) \
	  > $(BUILD)/check_skew.txt; status=$$?; cat $(BUILD)/check_skew.txt; exit $$status

# The check passes a good report and must fail each bad one under tests/cases. A bad
# arrival report is read with the good slack report, and a bad slack report with the
# good arrivals.
skew-fails:
	@mkdir -p $(BUILD)/cases
	@$(PYTHON) scripts/check_skew.py tests/cases/skew_good.txt --slack tests/cases/skew_slack_good.txt --schedule doc/schedule.rst \
	  > $(BUILD)/cases/skew_good.txt \
	  || { cat $(BUILD)/cases/skew_good.txt; echo "skew_good: rejected, but it must pass"; exit 1; }
	@rm -f $(BUILD)/cases/skew_slack_missing.txt
	@for report in tests/cases/skew_bad_*.txt tests/cases/skew_slack_bad_*.txt $(BUILD)/cases/skew_slack_missing.txt; do \
	  name=$$(basename $$report .txt); \
	  arrivals=tests/cases/skew_good.txt; \
	  slack=tests/cases/skew_slack_good.txt; \
	  case $$name in skew_slack_*) slack=$$report ;; *) arrivals=$$report ;; esac; \
	  if $(PYTHON) scripts/check_skew.py $$arrivals --slack $$slack --schedule doc/schedule.rst > $(BUILD)/cases/$$name.out; then \
	    cat $(BUILD)/cases/$$name.out; echo "$$name: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -E '^(FAIL|ERROR)' $(BUILD)/cases/$$name.out | $(EXPECTED_REJECTION); \
	done

# The judge of own checks gives OPEN for the good case, PASS for the passing one, and fails
# each bad case under tests/cases/own_check, against that folder's pending rows.
OWN_CASES := tests/cases/own_check
.PHONY: own-check-fails
own-check-fails:
	@mkdir -p $(BUILD)/cases
	@for name in good_open good_pass; do \
	  $(PYTHON) scripts/own_check.py --pending $(OWN_CASES)/pending case/$$name -- sh $(OWN_CASES)/$$name.sh \
	    > $(BUILD)/cases/own_$$name.out \
	    || { cat $(BUILD)/cases/own_$$name.out; echo "$$name: rejected, but it must pass"; exit 1; }; \
	done
	@grep -q '^own check case/good_open: OPEN$$' $(BUILD)/cases/own_good_open.out \
	  || { cat $(BUILD)/cases/own_good_open.out; echo "good_open: not judged OPEN"; exit 1; }
	@for case in $(OWN_CASES)/bad_*.sh; do \
	  name=$$(basename $$case .sh); \
	  if $(PYTHON) scripts/own_check.py --pending $(OWN_CASES)/pending case/$$name -- sh $$case > $(BUILD)/cases/own_$$name.out; then \
	    cat $(BUILD)/cases/own_$$name.out; echo "$$name: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -E '^  fail: ' $(BUILD)/cases/own_$$name.out | sed 's/^  fail/FAIL/' | $(EXPECTED_REJECTION); \
	done

# setup and hold into every clock gate's enable, one corner a session
GATING_SLACK := $(BUILD)/gating_slack_slow.txt $(BUILD)/gating_slack_fast.txt

$(BUILD)/gating_slack_%.txt: $(BUILD)/final.def $(SETTINGS) flow/gating_slack.tcl $(FUNC_SDC)
	FLOW_RESULTS=$(BUILD) FLOW_SDC=$(FUNC_SDC) GATING_CORNER=$* $(PNR) flow/gating_slack.tcl > $(BUILD)/gating_slack_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/gating_slack_$*.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(BUILD)/gating_slack_$*.log

.PHONY: gating gating-fails
gating: $(GATING_SLACK)
	@$(PYTHON) scripts/check_gating.py $(GATING_SLACK) > $(BUILD)/check_gating.txt; status=$$?; \
	  cat $(BUILD)/check_gating.txt; exit $$status

# the check passes the good reports and must fail each bad one
gating-fails:
	@mkdir -p $(BUILD)/cases
	@$(PYTHON) scripts/check_gating.py tests/cases/gating_good_slow.txt tests/cases/gating_good_fast.txt > $(BUILD)/cases/gating_good.out \
	  || { cat $(BUILD)/cases/gating_good.out; echo "gating_good: rejected, but it must pass"; exit 1; }
	@for report in tests/cases/gating_bad_*.txt; do \
	  name=$$(basename $$report .txt); \
	  slow=tests/cases/gating_good_slow.txt; fast=tests/cases/gating_good_fast.txt; \
	  case $$name in *_slow) slow=$$report ;; *) fast=$$report ;; esac; \
	  if $(PYTHON) scripts/check_gating.py $$slow $$fast > $(BUILD)/cases/$$name.out; then \
	    cat $(BUILD)/cases/$$name.out; echo "$$name: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -E '^(FAIL|ERROR)' $(BUILD)/cases/$$name.out | $(EXPECTED_REJECTION); \
	done

# Arrival spread over the bits of each Gray-coded count that crosses a clock domain, one
# corner a session. The crossing bound limits each bit's delay alone; a count is sampled
# whole only while its bits' spread, clock latencies included, stays below the shorter
# of the two clock periods (design review, 900 MHz grade review, G-7).
GRAY_COUNTS := u_link.u_cmd_fifo.read_gray u_link.u_cmd_fifo.write_gray u_link.u_engine.ack_gray \
  u_link.u_engine.complete_gray u_link.u_fetch.epoch_gray u_link.u_fetch.free_gray \
  u_config.u_parity_events.core_gray u_config.u_tag_events.core_gray
GRAY_SPREAD := $(BUILD)/gray_spread_slow.txt $(BUILD)/gray_spread_fast.txt
GRAY_CHECK = $(PYTHON) scripts/check_gray_spread.py $(addprefix --count ,$(GRAY_COUNTS))

$(BUILD)/gray_spread_%.txt: $(BUILD)/final.def $(SETTINGS) flow/gray_spread.tcl $(FUNC_SDC)
	FLOW_RESULTS=$(BUILD) FLOW_SDC=$(FUNC_SDC) GRAY_CORNER=$* GRAY_COUNTS="$(GRAY_COUNTS)" $(PNR) flow/gray_spread.tcl \
	  > $(BUILD)/gray_spread_$*.log 2>&1 || { tail -20 $(BUILD)/gray_spread_$*.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(BUILD)/gray_spread_$*.log

.PHONY: gray-spread gray-spread-fails
gray-spread: $(GRAY_SPREAD)
	@$(GRAY_CHECK) $(GRAY_SPREAD) > $(BUILD)/check_gray_spread.txt; status=$$?; \
	  cat $(BUILD)/check_gray_spread.txt; exit $$status

# The check passes the good reports (the grade's routed database, run r027) and must
# fail each copy that a script under tests/cases spoils.
gray-spread-fails:
	@mkdir -p $(BUILD)/cases
	@$(GRAY_CHECK) tests/cases/gray_spread_good_slow.txt tests/cases/gray_spread_good_fast.txt \
	  > $(BUILD)/cases/gray_spread_good.out \
	  || { cat $(BUILD)/cases/gray_spread_good.out; echo "gray_spread_good: rejected, but it must pass"; exit 1; }
	@for case in tests/cases/gray_spread_bad_*.sed; do \
	  name=$$(basename $$case .sed); \
	  sed -E -f $$case tests/cases/gray_spread_good_slow.txt > $(BUILD)/cases/$$name.txt; \
	  if cmp -s tests/cases/gray_spread_good_slow.txt $(BUILD)/cases/$$name.txt; then echo "$$name: the script changes nothing"; exit 1; fi; \
	  if $(GRAY_CHECK) $(BUILD)/cases/$$name.txt tests/cases/gray_spread_good_fast.txt > $(BUILD)/cases/$$name.out; then \
	    cat $(BUILD)/cases/$$name.out; echo "$$name: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -E '^(FAIL|ERROR)' $(BUILD)/cases/$$name.out | $(EXPECTED_REJECTION); \
	done

# sign-off of the routed layout alone, then the whole run with the project's own checks
signoff-layout: $(BUILD)/final.gds
	$(SIGNOFF) run signoff/$(TOP).toml --only slack,clocks,electrical,placement,routing --out build/signoff-layout

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv. The grade gets
# --release without --record in its own flags (SIGNOFF_GRADE_FLAGS), since a release
# compares its figures with the record and may not write it. The grade runs its sign-off
# on SIGNOFF_RELEASE_JOBS cores: the mutant check's proofs of equivalent mutants run under
# a fixed CPU-time limit, which one of them outran with every core in use and met on four
# (runs r028 and r029).
SIGNOFF_FLAGS ?=
SIGNOFF_GRADE_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_JOBS ?= $(SIGNOFF_RELEASE_JOBS)
SIGNOFF_RELEASE_JOBS ?= 4

# Both grades of the release, each with the project's own checks. Every own check runs,
# even after one has failed, and is judged against the open items of signoff/pending
# (scripts/own_check.py): a check passes, is open (it fails, and each of its failures is a
# listed miss, as the sign-off's own SIGNOFF OPEN) or fails. The make fails on a sign-off
# verdict of FAIL or ERROR and on a failing own check, and ends with every own verdict.
OWN_CHECKS := skew gating gray-spread check checks proofs monitors idle-ratio
OWN_CHECK_DIR := build/own-checks
signoff: $(BUILD)/final.gds grade-gds grade-design
	@rm -rf $(OWN_CHECK_DIR) && mkdir -p $(OWN_CHECK_DIR)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff-full; status=$$?; \
	  for check in $(OWN_CHECKS); do \
	    $(OWN_CHECK) --log $(OWN_CHECK_DIR)/$(TOP)_$$check.log --summary $(OWN_CHECK_DIR)/summary.txt $(TOP)/$$check -- \
	      $(MAKE) --no-print-directory $$check CELLS_DEF=$(BUILD)/final.def SCAN_NETLIST=$(BUILD)/final.v || status=1; \
	  done; \
	  $(SIGNOFF) run signoff/$(TOP)_900.toml -j $(SIGNOFF_RELEASE_JOBS) $(SIGNOFF_GRADE_FLAGS) --out build/signoff-900 || status=1; \
	  $(OWN_CHECK) --log $(OWN_CHECK_DIR)/$(TOP)_900_grade-checks.log --summary $(OWN_CHECK_DIR)/summary.txt $(TOP)_900/grade-checks -- \
	    $(MAKE) --no-print-directory grade-checks || status=1; \
	  echo "own checks of both grades:"; cat $(OWN_CHECK_DIR)/summary.txt; \
	  exit $$status

# Releases 1.0 to 1.3 rebuild, sign off and hand off at commit 733b2a9, the last that
# holds their flows (the ECO, the spare cells and release 1.1's patches on release 1.0's
# RTL): make old-releases OLD_TARGETS="signoff handoff grade-handoff spare-handoff" checks
# that commit out beside this one, under build/, and runs make there.
OLD_COMMIT := 733b2a9
OLD_TREE := build/releases/$(OLD_COMMIT)
OLD_TARGETS ?= eco-gds grade-gds spare-gds
.PHONY: old-releases
old-releases:
	@test -d $(OLD_TREE) || git worktree add --detach $(OLD_TREE) $(OLD_COMMIT)
	@mkdir -p $(OLD_TREE)/build
	$(MAKE) -C $(OLD_TREE) $(OLD_TARGETS)

# equivalence proofs of mutants that no test can catch, and the one-bit steps of the
# Gray counts that cross clock domains. Every script runs, even after one has failed.
# PROOF_RTL names the RTL folder (the grade passes its copy)
PROOF_RTL ?= $(CURDIR)/rtl
PROOF_OUT ?= $(CURDIR)/build/proofs
# the clock harness of the whole-link proof: the grade passes its own ratio of clocks
PROOF_CLOCKS ?= gray_link_clocks.v
.PHONY: proofs
proofs:
	@status=0; \
	  export PROOF_RTL=$(PROOF_RTL) PROOF_CLOCKS=$(PROOF_CLOCKS); \
	  sh tests/proofs/refill_gate.sh $(PROOF_OUT)/refill_gate || status=1; \
	  sh tests/proofs/gray_counts.sh $(PROOF_OUT)/gray_counts || status=1; \
	  sh tests/proofs/gray_ack.sh $(PROOF_OUT)/gray_ack || status=1; \
	  exit $$status

# the power report, written from the idle-ratio and cell checks of a sign-off run;
# RUN names its run record
RUN ?= unrecorded
.PHONY: power-report
# (the 900 MHz grade's with POWER_FROM=900, into its own document)
POWER_FROM ?= release
POWER_REPORT_INPUTS_release := --power build/power --cells build/checks/cells.txt --signoff build/signoff-full/report.json
POWER_REPORT_INPUTS_900 := --power build/g900/power --cells build/g900/checks/cells.txt --signoff build/signoff-900/report.json \
  --title "Warrigal-OSPI power report, 900 MHz grade"
POWER_REPORT_OUT = $(if $(filter 900,$(POWER_FROM)),doc/power_900.rst,doc/power.rst)
power-report:
	$(PYTHON) scripts/power_report.py $(POWER_REPORT_INPUTS_$(POWER_FROM)) --run $(RUN) \
	  --commit $$(git rev-parse --short HEAD) --out $(POWER_REPORT_OUT)

# the shift constraints on the placed design
$(BUILD)/placed_check_setup_shift.rpt: $(BUILD)/placed.def $(SHIFT_SDC) flow/check_mode.tcl
	FLOW_RESULTS=$(BUILD) FLOW_SDC=$(SHIFT_SDC) $(PNR) flow/check_mode.tcl > $(BUILD)/check_shift.log 2>&1 \
	  || { tail -20 $(BUILD)/check_shift.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(BUILD)/check_shift.log

picture: $(BUILD)/placed.png $(BUILD)/final.png

$(BUILD)/placed.png: $(BUILD)/placed.def flow/picture.tcl
	FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=900 $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1

$(BUILD)/final.png: $(BUILD)/final.def flow/picture.tcl
	FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=600 $(PICTURE) flow/picture.tcl > $(BUILD)/picture_final.log 2>&1

# floorplan and scan targets
check: $(BUILD)/placed.def
	@$(PYTHON) scripts/check_floorplan.py $(BUILD)/placed.def --start $(BUILD)/floorplan.def > $(BUILD)/check_floorplan.txt; \
	  status=$$?; cat $(BUILD)/check_floorplan.txt; exit $$status

# the check must reject each bad layout under tests/cases
check-fails: $(BUILD)/placed.def
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/floorplan_*.sed; do \
	  name=$$(basename $$case .sed); \
	  sed -E -f $$case $(BUILD)/placed.def > $(BUILD)/cases/$$name.def; \
	  if cmp -s $(BUILD)/placed.def $(BUILD)/cases/$$name.def; then echo "$$name: the script changes nothing"; exit 1; fi; \
	  if $(PYTHON) scripts/check_floorplan.py $(BUILD)/cases/$$name.def --start $(BUILD)/floorplan.def > $(BUILD)/cases/$$name.txt; then \
	    echo "$$name: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep '^FAIL' $(BUILD)/cases/$$name.txt | $(EXPECTED_REJECTION); \
	done

# synthesis and the flow through global placement, as CI runs them
ci-flow: $(BUILD)/placed.def $(BUILD)/placed_check_setup_shift.rpt check-fails
	@for report in $(BUILD)/placed_check_setup.rpt $(BUILD)/placed_check_setup_shift.rpt; do \
	  if [ -s $$report ]; then cat $$report; echo "$$report: unconstrained endpoints or ports"; exit 1; fi; \
	done
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/placed.def --start $(BUILD)/floorplan.def > $(BUILD)/check_floorplan.txt \
	  || { cat $(BUILD)/check_floorplan.txt; exit 1; }
	@tail -1 $(BUILD)/check_floorplan.txt

signoff-early: $(BUILD)/placed.def
	@test -f signoff/$(TOP).toml || { echo "signoff/$(TOP).toml is missing"; exit 1; }
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD)/placed.def

# continuous integration: each step in turn, stopping at the first failure
define ci_step
	@start=$$(date +%s); $(1) || { echo "ci: $(2) failed after $$(($$(date +%s) - start)) s"; exit 1; }; \
	  echo "ci: $(2) passed in $$(($$(date +%s) - start)) s"
endef

CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
# The grade's checks run beside the rest, so that CI keeps near its 20 minutes; the cores
# are shared between the two sign-off runs.
CI_SIGNOFF_JOBS ?= 10
# the 900 MHz grade: its design and bench, then its flow through global placement with
# the early sign-off
CI_GRADE_CHECKS := lock,design,bench
CI_GRADE_JOBS ?= 4

.PHONY: ci ci-main ci-grade
ci:
	@$(MAKE) --no-print-directory -j2 ci-main ci-grade
	@echo "ci: 14 passed, 0 failed"

ci-main:
	$(call ci_step,$(SIGNOFF) run signoff/$(TOP).toml -j $(CI_SIGNOFF_JOBS) --only $(CI_SIGNOFF_CHECKS) --out build/signoff-ci,signoff)
	$(call ci_step,$(MAKE) ci-flow,ci-flow)
	$(call ci_step,$(MAKE) equivalence,equivalence)
	$(call ci_step,$(MAKE) signoff-early,signoff-early)
	$(call ci_step,$(MAKE) check,check)
	$(call ci_step,$(MAKE) check-fails,check-fails)
	$(call ci_step,$(MAKE) gray-spread-fails,gray-spread-fails)
	$(call ci_step,$(MAKE) own-check-fails,own-check-fails)
	$(call ci_step,$(MAKE) xprop,xprop)
	$(call ci_step,$(MAKE) xprop-fails,xprop-fails)
	$(call ci_step,$(MAKE) scan-shift,scan-shift)
	$(call ci_step,$(MAKE) scan-fails,scan-fails)
	$(call ci_step,$(PYTHON) model/ospi_ref.py --self-test,model)

# its log is printed whole when it fails, and stays in build/ci-grade.log
ci-grade:
	$(call ci_step,{ $(MAKE) --no-print-directory grade-design \
	  && $(SIGNOFF) run signoff/$(TOP)_900.toml -j $(CI_GRADE_JOBS) --only $(CI_GRADE_CHECKS) --out build/signoff-ci-900 \
	  && $(MAKE) --no-print-directory grade-ci-flow && $(MAKE) --no-print-directory grade-signoff-early; } \
	  > build/ci-grade.log 2>&1 || { cat build/ci-grade.log; false; },grade)

clean:
	rm -rf $(BUILD)

# hand-off views of the routed block
include flow/handoff.mk
include flow/grade.mk

# the project's other checks
-include tools/checks.mk
-include tools/equivalence.mk
-include tools/sim.mk
-include tools/power.mk

# protocol models, outside CI
-include model/model.mk
-include model/pipeline.mk
