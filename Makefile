include tools/tools.mk

TOP := ospi
BUILD := build/flow
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
RTL_SOURCES ?= rtl/ospi_pkg.sv $(filter-out rtl/ospi_pkg.sv,$(sort $(wildcard rtl/*.sv)))

FLOW_ENV := FLOW_RESULTS=$(BUILD) FLOW_SDC=$(FUNC_SDC)
SETUP_SCRIPTS := flow/settings.tcl flow/setup.tcl
FLOORPLAN_SCRIPTS := $(SETUP_SCRIPTS) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS := $(SETUP_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl

.PHONY: all synth floorplan place picture check check-fails ci-flow signoff-early clean FORCE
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
	$(call stamp,$@,$(RTL_SOURCES) tools/synth.tcl flow/settings.tcl $(FUNC_SDC),$(SYNTH_VERSION))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth.sha256
	@mkdir -p $(@D)
	$(call run_synthesis,$(TOP),$@.new,$(FUNC_SDC),$(RTL_SOURCES),$(@D)/synth.log)
	@mv $@.new $@

synth: $(BUILD)/synth/$(TOP).v

# floorplan, scan swap and power grid
$(BUILD)/floorplan.sha256: $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$@,$< $(FLOORPLAN_SCRIPTS) $(FUNC_SDC),$(PNR_VERSION))

$(BUILD)/floorplan.def: $(BUILD)/floorplan.sha256
	$(FLOW_ENV) FLOW_NETLIST=$(BUILD)/synth/$(TOP).v $(PNR) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(BUILD)/floorplan.log
	@grep 'floorplan:' $(BUILD)/floorplan.log

floorplan: $(BUILD)/floorplan.def

# global placement, scan stitch and timing at the slow corner
$(BUILD)/place.sha256: $(BUILD)/floorplan.def FORCE
	$(call stamp,$@,$< $(PLACE_SCRIPTS) $(FUNC_SDC),$(PNR_VERSION))

$(BUILD)/placed.def: $(BUILD)/place.sha256
	$(FLOW_ENV) $(PNR) flow/place.tcl > $(BUILD)/place.log 2>&1 \
	  || { tail -20 $(BUILD)/place.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(BUILD)/place.log
	@cat $(BUILD)/placed_timing.txt

place: $(BUILD)/placed.def

# the shift constraints on the placed design
$(BUILD)/placed_check_setup_shift.rpt: $(BUILD)/placed.def $(SHIFT_SDC) flow/check_mode.tcl
	FLOW_RESULTS=$(BUILD) FLOW_SDC=$(SHIFT_SDC) $(PNR) flow/check_mode.tcl > $(BUILD)/check_shift.log 2>&1 \
	  || { tail -20 $(BUILD)/check_shift.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(BUILD)/check_shift.log

picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/placed.def flow/picture.tcl
	FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=900 $(PICTURE) flow/picture.tcl > $(BUILD)/picture.log 2>&1

# floorplan and scan targets
check: $(BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/placed.def --start $(BUILD)/floorplan.def | tee $(BUILD)/check_floorplan.txt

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
	  grep '^FAIL' $(BUILD)/cases/$$name.txt | sed "s/^/$$name: /"; \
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

clean:
	rm -rf $(BUILD)

# the project's other checks
-include tools/checks.mk
