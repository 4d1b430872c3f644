# synthesis, place and route, pictures and sign-off
SYNTH := gatesyn
PNR := laypnr -threads 4 -no_splash -exit
PICTURE := QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit
SIGNOFF := signoff
PYTHON := python3

SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -1)
PNR_VERSION = $(shell laypnr --version 2>&1 | head -1)

# log lines that fail a stage: a constraint that matched nothing, or one that synthesis could not run
SYNTH_LOG_FAILURES := SDC-002|not found
# synthesis: top, netlist, constraints, sources, log; the summary line gives the cell count
define run_synthesis
	$(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
	@! grep -E '$(SYNTH_LOG_FAILURES)' $(5)
	@grep -E 'FLOW-040' $(5)
endef

PNR_LOG_FAILURES := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# layout stages after placement: results, and the tool's own options in hooks
FLOW_HOOKS := tools/hooks/flow.tcl
STAGE_ENV = FLOW_RESULTS=$(BUILD) FLOW_HOOKS=$(FLOW_HOOKS)
PYTHON_KLAYOUT := $(or $(PYTHON_EXE),/opt/eda/bin/python3)
