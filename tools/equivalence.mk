# equivalence of the placed, scan-stitched netlist with the RTL
EQCHECK := eqcheck
EQCHECK_DIR := build/eqcheck
EQCHECK_NETLIST ?= $(BUILD)/placed.v
EQCHECK_STAGES ?= $(BUILD)/synth/stages
EQCHECK_CLOCKS := core_clk flash_clk apb_clk scan_clk
EQCHECK_SCAN_OUTPUTS := scan_out
EQCHECK_WALL_S := 600
# the RTL of the reference; the grade passes its copy
EQCHECK_RTL ?= $(RTL_SOURCES)
EQCHECK_LIBS = $(shell echo 'source flow/settings.tcl; puts $$slow_libs' | tclsh)

.PHONY: equivalence equivalence-fails equivalence-inputs

empty :=
space := $(empty) $(empty)
comma := ,
quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# the scan outputs leave the port list and stay as wires
define EQCHECK_DROP_PORTS
s{^(module $(TOP) \()(.*?)\);}{$$1 . join(",", grep { !/^\s*(?:$(subst $(space),|,$(EQCHECK_SCAN_OUTPUTS)))\s*$$/ } split(/,/, $$2)) . ");"}mse;
s{^ output (\[\d+:\d+\] )?($(subst $(space),|,$(EQCHECK_SCAN_OUTPUTS)));}{ wire $$1$$2;}mg;
endef
export EQCHECK_DROP_PORTS

# an OR in place of the first AND2 that drives the D pin of a flop
define EQCHECK_BREAK_GATE
my %data;
$$data{$$1} = 1 while /^ (?:SDF|DFF)\S+ \S+\s*\([^;]*?\.D\(([^)]+)\)/mg;
while (/^ AND2(x\d+_ASAP7_75t_\w+) (\S+) \([^;]*?\.Y\(([^)]+)\)/mg) {
  next unless $$data{$$3};
  my ($$size, $$name, $$net) = ($$1, $$2, $$3);
  s/^ AND2\Q$$size\E \Q$$name\E / OR2$$size $$name /m;
  print STDERR "eqcheck-fails: $$name drives $$net, now OR2$$size\n";
  last;
}
endef
export EQCHECK_BREAK_GATE

# job file: name, netlist under in/
define eqcheck_job
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/$(2)', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(call quoted,$(EQCHECK_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(call quoted,$(EQCHECK_CLOCKS))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  "report_json: $(1).json" \
	  "log_file: $(1).log" \
	  > $(EQCHECK_DIR)/$(1).yaml
endef

# run a job in the resolved folder, because the checker refuses a path through a link;
# the exit status lands in name.status
define eqcheck_run
	@cd $$(realpath $(EQCHECK_DIR)) && { $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; echo $$? > $(1).status; }
	@sed -n 's/^.*\] \(Verdict: .*\)$$/$(1): \1/p' $(EQCHECK_DIR)/$(1).out
endef

# reference, netlist copy without scan outputs, synthesis stages
equivalence-inputs: $(BUILD)/placed.def
	@test -f $(EQCHECK_NETLIST) || { echo "eqcheck: FAIL, $(EQCHECK_NETLIST) is missing"; exit 1; }
	@test -f $(EQCHECK_STAGES)/hints.lec || { echo "eqcheck: FAIL, no synthesis stages in $(EQCHECK_STAGES)"; exit 1; }
	@test -n "$(EQCHECK_LIBS)" || { echo "eqcheck: FAIL, no libraries from flow/settings.tcl"; exit 1; }
	@rm -rf $(EQCHECK_DIR)/in
	@mkdir -p $(EQCHECK_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --remove-port ,$(EQCHECK_SCAN_OUTPUTS)) \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(EQCHECK_RTL) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	@perl -0777 -pe "$$EQCHECK_DROP_PORTS" $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/net.v
	@if cmp -s $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/net.v; then echo "eqcheck: FAIL, no scan output found in $(EQCHECK_NETLIST)"; exit 1; fi
	@cp -r $(EQCHECK_STAGES) $(EQCHECK_DIR)/in/stages

# only exit 0 is a proof; 2 (no answer) fails like a difference
equivalence: equivalence-inputs
	$(call eqcheck_job,placed,net.v)
	$(call eqcheck_run,placed)
	@test "$$(cat $(EQCHECK_DIR)/placed.status)" = 0 \
	  || { echo "eqcheck: FAIL, exit $$(cat $(EQCHECK_DIR)/placed.status), see $(EQCHECK_DIR)/placed.log"; exit 1; }

# one broken gate, and the proof must fail
equivalence-fails: equivalence-inputs
	@perl -0777 -pe "$$EQCHECK_BREAK_GATE" $(EQCHECK_DIR)/in/net.v > $(EQCHECK_DIR)/in/bad.v
	@if cmp -s $(EQCHECK_DIR)/in/net.v $(EQCHECK_DIR)/in/bad.v; then echo "eqcheck-fails: no gate was changed"; exit 1; fi
	$(call eqcheck_job,bad,bad.v)
	$(call eqcheck_run,bad)
	@test "$$(cat $(EQCHECK_DIR)/bad.status)" = 1 \
	  || { echo "eqcheck-fails: exit $$(cat $(EQCHECK_DIR)/bad.status), but it must be 1 (not equivalent)"; exit 1; }

# the 900 MHz grade's netlist at placement against its own RTL copy, in the grade's folder
.PHONY: grade-equivalence
grade-equivalence: grade-rtl
	$(GRADE_MAKE) equivalence EQCHECK_DIR=$(GRADE)/eqcheck EQCHECK_RTL="$(GRADE_RTL_SOURCES)"
