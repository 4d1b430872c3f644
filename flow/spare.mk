# Spare cells on the routed release 1.1 database (release 1.3): the plan, written from the
# routed DEF, and the spare stage, which places, ties and routes the spares, after which
# the release's own final and GDS stages run in the spare folder. The RTL, bench and
# chains are release 1.1's.
SPARE := build/spare
SPARE_BUILD := $(SPARE)/flow
SPARE_SETTINGS := flow/spare_settings.tcl
SPARE_LEFS = $(shell echo 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)
# the reach limit, one tile's width plus its height, and the share's bounds, in percent
SPARE_REACH_UM := 37.5
SPARE_SHARE := 1.5 3

# (spare-checks, below, runs them all)
.PHONY: spare-plan spare-place spare spare-gds spare-picture spare-check spare-check-fails spare-checks spare-handoff

# the plan: which fill goes, and where each spare stands
$(SPARE_BUILD)/plan.sha256: eco-gds FORCE
	$(call stamp,$@,$(ECO_BUILD)/routed.def scripts/spare_plan.py $(SPARE_SETTINGS) flow/settings.tcl,)

$(SPARE_BUILD)/spare_edits.tcl: $(SPARE_BUILD)/plan.sha256
	$(PYTHON) scripts/spare_plan.py $(ECO_BUILD)/routed.def $(addprefix --lef ,$(SPARE_LEFS)) --settings $(SPARE_SETTINGS) \
	  --out $@.new --report $(SPARE_BUILD)/spare_plan.txt
	@mv $@.new $@

spare-plan: $(SPARE_BUILD)/spare_edits.tcl

# the spare stage: fill out, spares in, ties connected, fill again, the tie nets routed
$(SPARE_BUILD)/spare.sha256: $(SPARE_BUILD)/spare_edits.tcl FORCE
	$(call stamp,$@,$< $(ECO_BUILD)/routed.def flow/spare.tcl $(STAGE_SCRIPTS) $(FUNC_SDC),$(PNR_VERSION))

$(SPARE_BUILD)/routed.def: $(SPARE_BUILD)/spare.sha256
	SPARE_START=$(ECO_BUILD)/routed.odb SPARE_EDITS=$(SPARE_BUILD)/spare_edits.tcl FLOW_RESULTS=$(SPARE_BUILD) \
	  FLOW_HOOKS=$(FLOW_HOOKS) FLOW_SDC=$(FUNC_SDC) $(PNR) flow/spare.tcl > $(SPARE_BUILD)/spare.log 2>&1 \
	  || { tail -20 $(SPARE_BUILD)/spare.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAILURES)' $(SPARE_BUILD)/spare.log
	cp $(ECO_BUILD)/scan_chains.txt $(SPARE_BUILD)/scan_chains.txt
	@cat $(SPARE_BUILD)/spare_changes.txt
	@echo "route: $$(grep -c 'violation type' $(SPARE_BUILD)/routed_drc.rpt) violations left"

spare-place: $(SPARE_BUILD)/routed.def

# the release's final and GDS stages on the spare database
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) -o $(SPARE_BUILD)/routed.def -o $(SPARE_BUILD)/route.sha256

spare spare-gds: $(SPARE_BUILD)/routed.def
	$(SPARE_MAKE) $(SPARE_BUILD)/final.gds

spare-picture: spare-gds
	$(SPARE_MAKE) $(SPARE_BUILD)/final.png

# the spares on the layout: groups, ties, open outputs, share and reach; writes the map
spare-check: spare-gds
	@$(PYTHON) scripts/check_spare.py $(SPARE_BUILD)/final.def $(addprefix --lef ,$(SPARE_LEFS)) \
	  --settings $(SPARE_SETTINGS) --chains $(SPARE_BUILD)/scan_chains.txt --reach-limit $(SPARE_REACH_UM) \
	  --share $(SPARE_SHARE) --map $(SPARE_BUILD)/spare_map.txt > $(SPARE_BUILD)/check_spare.txt; \
	  status=$$?; cat $(SPARE_BUILD)/check_spare.txt; exit $$status

# The check must reject each spoilt copy of the layout: a script under tests/cases
# edits the spare DEF.
spare-check-fails: spare-gds
	@mkdir -p $(SPARE)/cases
	@for case in tests/cases/spare_*.sed; do \
	  test -f $$case || { echo "spare-check-fails: no case under tests/cases"; exit 1; }; \
	  name=$$(basename $$case .sed); \
	  sed -E -f $$case $(SPARE_BUILD)/final.def > $(SPARE)/cases/$$name.def; \
	  if cmp -s $(SPARE_BUILD)/final.def $(SPARE)/cases/$$name.def; then echo "$$name: the script changes nothing"; exit 1; fi; \
	  if $(PYTHON) scripts/check_spare.py $(SPARE)/cases/$$name.def $(addprefix --lef ,$(SPARE_LEFS)) \
	    --settings $(SPARE_SETTINGS) --chains $(SPARE_BUILD)/scan_chains.txt --reach-limit $(SPARE_REACH_UM) \
	    --share $(SPARE_SHARE) --map $(SPARE)/cases/$$name.map > $(SPARE)/cases/$$name.txt; then \
	    cat $(SPARE)/cases/$$name.txt; echo "$$name: accepted, but it must fail"; exit 1; \
	  fi; \
	  grep -m 3 -E '^(FAIL|ERROR)' $(SPARE)/cases/$$name.txt | $(EXPECTED_REJECTION); \
	done

# every own check on the spare database, as release 1.1's: schedule, gating, Gray spread,
# floorplan, the chains against release 1.1's list, four-state run, cell shares, scan
# shift, the proofs, the bench's internal monitors, the idle ratio, and the spare check
.PHONY: spare-checks
spare-checks: spare-gds eco-rtl
	@status=0; \
	$(SPARE_MAKE) -k skew gating gray-spread || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(SPARE_BUILD)/final.def --start $(BUILD)/floorplan.def \
	  --limits signoff/ospi_spare.limits.toml > $(SPARE_BUILD)/check_floorplan.txt || status=1; \
	tail -1 $(SPARE_BUILD)/check_floorplan.txt; \
	cmp $(ECO_BUILD)/scan_chains.txt $(SPARE_BUILD)/scan_chains.txt || { echo "spare: the chain list differs from release 1.1's"; status=1; }; \
	$(MAKE) --no-print-directory -k checks CHECKS=$(SPARE)/checks CHECKS_RTL="$(ECO_RTL_SOURCES)" \
	  CELLS_DEF=$(SPARE_BUILD)/final.def SCAN_NETLIST=$(SPARE_BUILD)/final.v SCAN_CHAINS=$(SPARE_BUILD)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory proofs PROOF_RTL=$(CURDIR)/$(ECO)/rtl PROOF_OUT=$(CURDIR)/$(SPARE)/proofs || status=1; \
	$(MAKE) --no-print-directory monitors SIM_RTL_DIR=$(ECO)/rtl SIM_TB_DIR=$(ECO)/tb MONITOR_DESIGN=eco/design.json \
	  MONITOR_DIR=$(SPARE)/monitors || status=1; \
	$(MAKE) --no-print-directory idle-ratio POWER=$(SPARE)/power POWER_STAGES=$(SPARE_BUILD) POWER_BENCH=$(ECO)/tb || status=1; \
	$(MAKE) --no-print-directory spare-check spare-check-fails || status=1; \
	exit $$status

# the hand-off of release 1.3, with the spare map beside the other views
SPARE_HANDOFF := build/handoff-1.3
spare-handoff: spare-check
	$(SPARE_MAKE) handoff-views HANDOFF=$(SPARE_HANDOFF) HANDOFF_POWER=doc/power_1_3.rst
	cp $(SPARE_BUILD)/spare_map.txt $(SPARE_HANDOFF)/spare_map.txt

# the spare map's picture: every spare marked on the layout's placement
$(SPARE_BUILD)/spare_map.png: $(SPARE_BUILD)/final.def scripts/spare_picture.py $(SPARE_SETTINGS)
	$(PYTHON) scripts/spare_picture.py $< $(addprefix --lef ,$(SPARE_LEFS)) \
	  --tiles $$(echo 'source $(SPARE_SETTINGS); puts $$spare_tiles' | tclsh) --out $@

spare-picture: $(SPARE_BUILD)/spare_map.png
