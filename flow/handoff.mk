# hand-off views of the routed block in $(BUILD)
HANDOFF ?= build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_FUNC_CORNERS := SS TT FF
HANDOFF_SHIFT_CORNERS := SS FF
HANDOFF_MODELS := $(addprefix func_,$(HANDOFF_FUNC_CORNERS)) $(addprefix shift_,$(HANDOFF_SHIFT_CORNERS))
HANDOFF_LIBS := $(foreach model,$(HANDOFF_MODELS),$(HANDOFF)/$(TOP)_$(model).lib)
HANDOFF_FLATS := $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_WORK)/flat_$(model).txt)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .v .spef _func.sdc _shift.sdc)
HANDOFF_SCRIPTS := flow/handoff.tcl $(SETTINGS)
HANDOFF_ENV := FLOW_RESULTS=$(BUILD)

# The flat reference drives every input with this transition in ps. A model arc may be
# looser than it by the first tolerance in ps and tighter by the second, since a tight arc
# costs the top margin and a loose one hides a miss.
HANDOFF_TRANSITION := 20
HANDOFF_TOLERANCE := 3 10
# the cell derates of the constraints, which the top applies to the models' delay arcs
HANDOFF_DELAY_DERATE := 0.95 1.05

.PHONY: handoff handoff-views handoff-fails

handoff: $(BUILD)/final.gds
	$(MAKE) --no-print-directory handoff-views

# one session for each view and corner, logged in the work folder
define run_handoff
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_VIEW=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_LIBRARY=$(4) HANDOFF_CELL=$(TOP) \
	  HANDOFF_TRANSITION=$(HANDOFF_TRANSITION) HANDOFF_OUT=$@ \
	  $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/$(@F).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(@F).log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(HANDOFF_WORK)/$(@F).log
endef

mode_of = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))

# layout, netlist and parasitics
$(HANDOFF)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(BUILD)/final.def
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@

$(HANDOFF)/$(TOP).spef: $(BUILD)/final.def
	@mkdir -p $(@D)
	cp $(BUILD)/final.spef $@

# each chain's domain, length and flops from scan_in to scan_out
$(HANDOFF)/scan_chains.txt: $(BUILD)/final.def
	@mkdir -p $(@D)
	cp $(BUILD)/scan_chains.txt $@

$(HANDOFF)/$(TOP).lef: $(BUILD)/final.def $(HANDOFF_SCRIPTS)
	$(call run_handoff,lef,SS,,)

# each mode's constraints resolved against the final netlist
$(HANDOFF)/$(TOP)_%.sdc: $(BUILD)/final.def constraints/%.sdc $(HANDOFF_SCRIPTS)
	$(call run_handoff,sdc,SS,constraints/$*.sdc,)

# The models take each mode's constraints without their driving cells, so that no arc holds
# the delay of an assumed driver.
$(HANDOFF_WORK)/model_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed -E '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@

$(HANDOFF)/$(TOP)_%.lib: $(BUILD)/final.def $(HANDOFF_WORK)/model_func.sdc $(HANDOFF_WORK)/model_shift.sdc $(HANDOFF_SCRIPTS)
	$(call run_handoff,lib,$(call corner_of,$*),$(HANDOFF_WORK)/model_$(call mode_of,$*).sdc,$(TOP)_$*)

# flat timing of every port, the reference for the models
$(HANDOFF_WORK)/flat_%.txt: $(BUILD)/final.def $(HANDOFF_WORK)/model_func.sdc $(HANDOFF_WORK)/model_shift.sdc \
  $(HANDOFF_SCRIPTS) flow/handoff_flat.tcl
	$(call run_handoff,flat,$(call corner_of,$*),$(HANDOFF_WORK)/model_$(call mode_of,$*).sdc,)

HANDOFF_COMPARE = $(PYTHON) scripts/check_models.py --tolerance $(HANDOFF_TOLERANCE) \
  --delay-derate $(HANDOFF_DELAY_DERATE)

# the report stays in the work folder when a model fails, and joins the views when all pass
$(HANDOFF)/model_arcs.rpt: $(HANDOFF_LIBS) $(HANDOFF_FLATS) scripts/check_models.py
	$(HANDOFF_COMPARE) --report $(HANDOFF_WORK)/model_arcs.rpt \
	  $(foreach model,$(HANDOFF_MODELS),--model $(call mode_of,$(model)) $(call corner_of,$(model)) \
	    $(HANDOFF)/$(TOP)_$(model).lib $(HANDOFF_WORK)/flat_$(model).txt)
	cp $(HANDOFF_WORK)/model_arcs.rpt $@

# insertion, skew and the schedule's offsets of this layout, as the skew check reports them
# (a failure that signoff/pending lists as a miss stays in the view, under its row)
$(HANDOFF)/skew_schedule.txt: $(BUILD)/final.def $(SKEW_SLACK) $(SCHEDULE_DOC) scripts/check_skew.py \
  scripts/own_check.py signoff/pending
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(OWN_CHECK) --log $(HANDOFF_WORK)/skew_schedule.txt $(OWN_CONFIG)/skew -- \
	  $(PYTHON) scripts/check_skew.py $(BUILD)/final_clock_arrivals.txt --slack $(SKEW_SLACK) --schedule $(SCHEDULE_DOC) \
	  > $(HANDOFF_WORK)/skew_schedule.verdict || { cat $(HANDOFF_WORK)/skew_schedule.verdict; exit 1; }
	@sed -n 's/^  open: /OPEN /p' $(HANDOFF_WORK)/skew_schedule.verdict | tee -a $(HANDOFF_WORK)/skew_schedule.txt
	@tail -1 $(HANDOFF_WORK)/skew_schedule.verdict
	cp $(HANDOFF_WORK)/skew_schedule.txt $@

# the power report is written elsewhere, and the hand-off is incomplete without it
HANDOFF_POWER ?= doc/power.rst
$(HANDOFF)/power.rst: FORCE
	@mkdir -p $(@D)
	@test -s $(HANDOFF_POWER) || { echo "FAIL $(HANDOFF_POWER) is missing or empty: the hand-off has no power report"; exit 1; }
	cp $(HANDOFF_POWER) $@

HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --top $(TOP) --rtl $(dir $(firstword $(RTL_SOURCES)))$(TOP).sv

HANDOFF_DOCUMENTS := $(addprefix $(HANDOFF)/,model_arcs.rpt skew_schedule.txt scan_chains.txt power.rst)

handoff-views: $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_VIEWS) $(HANDOFF_DOCUMENTS) handoff-fails
	$(HANDOFF_CHECK) --lef $(HANDOFF)/$(TOP).lef --models $(HANDOFF_LIBS) --views $(HANDOFF_VIEWS) \
	  --documents $(HANDOFF_DOCUMENTS)
	@grep -E '^(func|shift) ' $(HANDOFF)/model_arcs.rpt

# Each case under tests/cases spoils a copy of a view, and the check must reject it.
handoff-fails: $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_func_SS.lib $(HANDOFF_WORK)/flat_func_SS.txt
	@mkdir -p $(HANDOFF_WORK)/cases
	@for case in tests/cases/handoff_model_*.awk; do \
	  test -f $$case || { echo "handoff-fails: no case under tests/cases"; exit 1; }; \
	  name=$$(basename $$case .awk); \
	  awk -f $$case $(HANDOFF)/$(TOP)_func_SS.lib > $(HANDOFF_WORK)/cases/$$name.lib; \
	  if cmp -s $(HANDOFF)/$(TOP)_func_SS.lib $(HANDOFF_WORK)/cases/$$name.lib; then echo "$$name: the script changes nothing"; exit 1; fi; \
	  if $(HANDOFF_COMPARE) --report $(HANDOFF_WORK)/cases/$$name.rpt \
	    --model func SS $(HANDOFF_WORK)/cases/$$name.lib $(HANDOFF_WORK)/flat_func_SS.txt > $(HANDOFF_WORK)/cases/$$name.txt; then \
	    echo "$$name: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -m 3 '^FAIL' $(HANDOFF_WORK)/cases/$$name.txt | $(EXPECTED_REJECTION); \
	done
	@for case in tests/cases/handoff_lef_*.sed; do \
	  test -f $$case || { echo "handoff-fails: no case under tests/cases"; exit 1; }; \
	  name=$$(basename $$case .sed); \
	  sed -E -f $$case $(HANDOFF)/$(TOP).lef > $(HANDOFF_WORK)/cases/$$name.lef; \
	  if cmp -s $(HANDOFF)/$(TOP).lef $(HANDOFF_WORK)/cases/$$name.lef; then echo "$$name: the script changes nothing"; exit 1; fi; \
	  if $(HANDOFF_CHECK) --lef $(HANDOFF_WORK)/cases/$$name.lef > $(HANDOFF_WORK)/cases/$$name.txt; then \
	    echo "$$name: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -m 3 '^FAIL' $(HANDOFF_WORK)/cases/$$name.txt | $(EXPECTED_REJECTION); \
	done
