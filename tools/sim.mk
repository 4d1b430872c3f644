# testbench runs in Verilator and in poppy, from the repository root
#   make -f tools/sim.mk sim-verilator          build once, run every test
#   make -f tools/sim.mk sim-poppy              every test in poppy (four-state)
#   make -f tools/sim.mk sim-verilator-config   one test, by name

SIM_TESTS   ?= workload idle hits burst_prefetch narrow_bursts core_reset link_pulse flash_reset link_cancel reload_applied \
  apb_reset checks apb_in_reset reset_outputs invalidate walk_end ring_free ring_idle cancel epoch_steps cancel_stale \
  contention config cs_high errors fullload
SIM_PERIOD  ?= 1.25
SIM_SEED    ?= 1
SIM_THREADS ?= 4
SIM_DIR     ?= build/tb
SIM_RTL_DIR ?= rtl
SIM_TB_DIR  ?= tb
SIM_DEFINES ?=

SIM_RTL   = $(SIM_RTL_DIR)/ospi_pkg.sv $(filter-out $(SIM_RTL_DIR)/ospi_pkg.sv,$(sort $(wildcard $(SIM_RTL_DIR)/*.sv)))
SIM_MODELS = $(sort $(wildcard sim/*.v))
SIM_BENCH = $(SIM_TB_DIR)/ospi_tb_pkg.sv $(filter-out $(SIM_TB_DIR)/ospi_tb_pkg.sv $(SIM_TB_DIR)/ospi_tb.sv,$(sort $(wildcard $(SIM_TB_DIR)/*.sv))) $(SIM_TB_DIR)/ospi_tb.sv
SIM_FILES = $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
SIM_BIN   = $(SIM_DIR)/obj/Vospi_tb

.PHONY: sim-verilator sim-poppy sim-files

$(SIM_DIR)/files.f: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_FILES) > $@

sim-files: $(SIM_DIR)/files.f

# a fresh object folder each build: stale precompiled headers stop the C++ compile
$(SIM_BIN): $(SIM_FILES)
	@rm -rf $(SIM_DIR)/obj
	@mkdir -p $(SIM_DIR)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) $(SIM_DEFINES) \
	  --top-module ospi_tb -Mdir $(SIM_DIR)/obj $(SIM_FILES) > $(SIM_DIR)/verilator_build.log 2>&1

sim-verilator: $(SIM_BIN)
	@mkdir -p $(SIM_DIR)/logs
	@status=0; for t in $(SIM_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_BIN) +test=$$t +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/logs/$$t.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(grep -v '^- ' $(SIM_DIR)/logs/$$t.log | tail -n 1); \
	  if [ "$$result" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(SIM_DIR)/logs/$$t.log; then status=1; result="FAIL"; else result="PASS"; fi; \
	  printf '%-12s %s %6.2f s\n' $$t $$result $$(echo "$$end - $$start" | bc); \
	done; exit $$status

sim-verilator-%: $(SIM_BIN)
	@mkdir -p $(SIM_DIR)/logs
	$(SIM_BIN) +test=$* +period_ns=$(SIM_PERIOD) | tee $(SIM_DIR)/logs/$*.log

sim-poppy: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/poppy
	@status=0; for t in $(SIM_TESTS); do \
	  poppy sim -f $(SIM_DIR)/files.f --top ospi_tb --seed $(SIM_SEED) +test=$$t +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/poppy/$$t.log 2>&1 || status=1; \
	  if [ "$$(grep -v '^- ' $(SIM_DIR)/poppy/$$t.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SIM_DIR)/poppy/$$t.log; then echo "$$t PASS"; else echo "$$t FAIL"; status=1; fi; \
	done; exit $$status

sim-poppy-%: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/poppy
	poppy sim -f $(SIM_DIR)/files.f --top ospi_tb --seed $(SIM_SEED) +test=$* +period_ns=$(SIM_PERIOD) | tee $(SIM_DIR)/poppy/$*.log

# The bench's internal monitors (one-bit steps of every Gray count that crosses, still
# holding registers in the configuration crossing) reach inside the design, which the
# sign-off's bench may not, since it also runs on netlists. They are compiled only with
# OSPI_INTERNAL_CHECKS, here over every run of the design's bench.
MONITOR_DESIGN ?= design.json
MONITOR_DIR    ?= build/monitors
MONITOR_RUNS    = $(shell python3 -c "import json; print(' '.join(a.split('=', 1)[1] for a in json.load(open('$(MONITOR_DESIGN)'))['bench']['plusargs']))")

.PHONY: monitors
monitors:
	@rm -rf $(MONITOR_DIR)
	@test -n "$(MONITOR_RUNS)" || { echo "monitors: no runs in $(MONITOR_DESIGN)"; exit 1; }
	@$(MAKE) --no-print-directory -f tools/sim.mk sim-verilator SIM_DIR=$(MONITOR_DIR) SIM_RTL_DIR=$(SIM_RTL_DIR) \
	  SIM_TB_DIR=$(SIM_TB_DIR) SIM_DEFINES=+define+OSPI_INTERNAL_CHECKS SIM_TESTS="$(MONITOR_RUNS)" \
	  && echo "monitors: PASS" || { echo "monitors: FAIL, logs in $(MONITOR_DIR)/logs"; exit 1; }
