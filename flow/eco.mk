# Functional ECO on the routed release 1.0 database (release 1.1): the patched RTL,
# its synthesis with the release's settings, the patch of edits, and the ECO stage,
# after which the release's own route, final and GDS stages run in the ECO's folder.
ECO := build/eco
ECO_BUILD := $(ECO)/flow
ECO_RTL_SOURCES = $(ECO)/rtl/ospi_pkg.sv $(filter-out $(ECO)/rtl/ospi_pkg.sv,$(sort $(wildcard $(ECO)/rtl/*.sv)))
ECO_LIBS = $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh)
ECO_SCAN_MAP = $(shell echo 'source flow/settings.tcl; puts $$scan_flop_map' | tclsh)

.PHONY: eco-rtl eco-synth eco-patch eco-place eco eco-gds

# the patched RTL and bench, copies under build/
$(ECO)/rtl.sha256: FORCE
	$(call stamp,$@,$(RTL_SOURCES) eco/rtl.patch,)

$(ECO)/rtl/ospi.sv: $(ECO)/rtl.sha256
	@rm -rf $(ECO)/rtl && mkdir -p $(ECO) && cp -r rtl $(ECO)/rtl
	cd $(ECO) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch

$(ECO)/tb.sha256: FORCE
	$(call stamp,$@,$(wildcard tb/*.sv) eco/tb.patch,)

$(ECO)/tb/ospi_tb.sv: $(ECO)/tb.sha256
	@rm -rf $(ECO)/tb && mkdir -p $(ECO) && cp -r tb $(ECO)/tb
	cd $(ECO) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch

eco-rtl: $(ECO)/rtl/ospi.sv $(ECO)/tb/ospi_tb.sv

# synthesis of the patched RTL, with the release's script and settings
$(ECO)/synth.sha256: $(ECO)/rtl/ospi.sv FORCE
	$(call stamp,$@,$(ECO_RTL_SOURCES) tools/synth.tcl flow/settings.tcl $(FUNC_SDC),$(SYNTH_VERSION))

$(ECO)/synth/$(TOP).v: $(ECO)/synth.sha256
	@mkdir -p $(@D)
	$(call run_synthesis,$(TOP),$@.new,$(FUNC_SDC),$(ECO_RTL_SOURCES),$(@D)/synth.log)
	@mv $@.new $@

eco-synth: $(ECO)/synth/$(TOP).v

# the edits, from the released and patched netlists and the routed database's netlist
$(ECO_BUILD)/patch.sha256: $(ECO)/synth/$(TOP).v $(BUILD)/final.def FORCE
	$(call stamp,$@,$(ECO)/synth/$(TOP).v $(BUILD)/synth/$(TOP).v $(BUILD)/final.v scripts/eco_patch.py flow/settings.tcl,)

$(ECO_BUILD)/edits.tcl: $(ECO_BUILD)/patch.sha256
	$(PYTHON) scripts/eco_patch.py --old $(BUILD)/synth/$(TOP).v --new $(ECO)/synth/$(TOP).v --layout $(BUILD)/final.v \
	  --lib $(ECO_LIBS) --scan-map $(ECO_SCAN_MAP) --out $@.new --summary $(ECO_BUILD)/patch.txt
	@mv $@.new $@

eco-patch: $(ECO_BUILD)/edits.tcl

# the ECO stage: edits, placement of new cells, repair and the incremental global route
$(ECO_BUILD)/eco.sha256: $(ECO_BUILD)/edits.tcl FORCE
	$(call stamp,$@,$< $(BUILD)/final.def flow/eco.tcl $(STAGE_SCRIPTS) $(FUNC_SDC),$(PNR_VERSION))

$(ECO_BUILD)/grouted.def: $(ECO_BUILD)/eco.sha256
	ECO_START=$(BUILD)/final.odb ECO_EDITS=$(ECO_BUILD)/edits.tcl FLOW_RESULTS=$(ECO_BUILD) FLOW_HOOKS=$(FLOW_HOOKS) \
	  FLOW_SDC=$(FUNC_SDC) $(PNR) flow/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(ECO_BUILD)/eco.log
	@cat $(ECO_BUILD)/grouted_timing.txt
	@head -1 $(ECO_BUILD)/eco_changes.txt

eco-place: $(ECO_BUILD)/grouted.def

# the release's detailed route, final and GDS stages on the ECO's database
eco eco-gds: $(ECO_BUILD)/grouted.def
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/grouted.def -o $(ECO_BUILD)/groute.sha256 $(ECO_BUILD)/final.gds

# the picture of the ECO's routed database, as the run records keep it
.PHONY: eco-picture
eco-picture: eco-gds
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/grouted.def -o $(ECO_BUILD)/groute.sha256 $(ECO_BUILD)/final.png

# every own check on the ECO's database: schedule, gating, floorplan and scan, four-state
# run, cell shares, scan shift, the proofs, the bench's internal monitors and the idle ratio
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/grouted.def -o $(ECO_BUILD)/groute.sha256

.PHONY: eco-checks
eco-checks: eco-gds eco-rtl
	@status=0; \
	$(ECO_MAKE) -k skew gating gray-spread || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(ECO_BUILD)/final.def --start $(BUILD)/floorplan.def \
	  --limits signoff/ospi_eco.limits.toml > $(ECO_BUILD)/check_floorplan.txt || status=1; \
	tail -1 $(ECO_BUILD)/check_floorplan.txt; \
	$(MAKE) --no-print-directory -k checks CHECKS=$(ECO)/checks CHECKS_RTL="$(ECO_RTL_SOURCES)" \
	  CELLS_DEF=$(ECO_BUILD)/final.def SCAN_NETLIST=$(ECO_BUILD)/final.v SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory proofs PROOF_RTL=$(CURDIR)/$(ECO)/rtl PROOF_OUT=$(CURDIR)/$(ECO)/proofs || status=1; \
	$(MAKE) --no-print-directory monitors SIM_RTL_DIR=$(ECO)/rtl SIM_TB_DIR=$(ECO)/tb MONITOR_DESIGN=eco/design.json \
	  MONITOR_DIR=$(ECO)/monitors || status=1; \
	$(MAKE) --no-print-directory idle-ratio POWER=$(ECO)/power POWER_STAGES=$(ECO_BUILD) POWER_BENCH=$(ECO)/tb || status=1; \
	exit $$status

# the hand-off of release 1.1, from the ECO's database; release 1.0's with handoff-1.0
.PHONY: handoff handoff-1.0
handoff: eco-gds
	$(ECO_MAKE) handoff-views

handoff-1.0: $(BUILD)/final.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF=build/handoff-1.0
