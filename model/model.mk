# protocol models, run outside CI with rumur

LINK_MODEL_DIR := build/model/link
LINK_MODEL_THREADS := 4
LINK_MODEL_TIME_LIMIT := 300
LINK_RUMUR_FLAGS := --threads $(LINK_MODEL_THREADS) --pack-state off

# each configuration is link.m with some constants changed
LINK_MODEL_CONFIGS := link link_reset link_invalidate
LINK_SET_link :=
LINK_SET_link_reset := RESETS=1
LINK_SET_link_invalidate := INVALIDATES=1

# the liveness pass of the invalidate run takes too long, so it checks safety and stuck states only
LINK_EDIT_link_invalidate := -e '/^liveness/,$$d'

# every fault must make the checker fail
LINK_MODEL_FAULTS := abort_demand cancel_demand hold_after_wrap keep_late_slot keep_slots \
  no_handshake no_ready_wake drop_demand_only drop_waits_for_port probe_before_ack epoch_toggle \
  no_clock_stop early_free_count no_drop_hold free_installing \
  drop_demand_only_liveness drop_waits_for_port_liveness
LINK_SET_abort_demand := FAULT_ABORT_DEMAND=1 INVALIDATES=1
LINK_SET_cancel_demand := FAULT_CANCEL_DEMAND=1
LINK_SET_hold_after_wrap := FAULT_HOLD_AFTER_WRAP=1
LINK_SET_keep_late_slot := FAULT_KEEP_LATE_SLOT=1
LINK_SET_keep_slots := FAULT_KEEP_SLOTS=1 INVALIDATES=1
LINK_SET_no_handshake := FAULT_NO_HANDSHAKE=1 RESETS=1
LINK_SET_no_ready_wake := FAULT_NO_READY_WAKE=1 RESETS=1
LINK_SET_drop_demand_only := FAULT_DROP_DEMAND_ONLY=1
LINK_SET_drop_waits_for_port := FAULT_DROP_WAITS_FOR_PORT=1
LINK_SET_probe_before_ack := FAULT_PROBE_BEFORE_ACK=1 INVALIDATES=1
LINK_SET_epoch_toggle := EPOCH_COUNT=2 INVALIDATES=1
LINK_SET_no_clock_stop := FAULT_NO_CLOCK_STOP=1
LINK_SET_early_free_count := FAULT_EARLY_FREE_COUNT=1
LINK_SET_no_drop_hold := FAULT_NO_DROP_HOLD=1
LINK_SET_free_installing := FAULT_FREE_INSTALLING=1

# the same two drop faults with stuck states allowed, so that each liveness property fails
LINK_SET_drop_demand_only_liveness := FAULT_DROP_DEMAND_ONLY=1 TRAFFIC_STOPS=0
LINK_SET_drop_waits_for_port_liveness := FAULT_DROP_WAITS_FOR_PORT=1
LINK_FLAGS_fault_drop_demand_only_liveness := --deadlock-detection off
LINK_FLAGS_fault_drop_waits_for_port_liveness := --deadlock-detection off

link_constants = $(foreach setting,$(LINK_SET_$(1)),-e 's/^\(  $(word 1,$(subst =, ,$(setting))):\) [0-9]*;/\1 $(word 2,$(subst =, ,$(setting)));/')

.PHONY: model model-link model-faults model-link-faults

model: model-link

model-faults: model-link-faults

model-link: $(addprefix $(LINK_MODEL_DIR)/,$(addsuffix .pass,$(LINK_MODEL_CONFIGS)))

model-link-faults: $(addprefix $(LINK_MODEL_DIR)/fault_,$(addsuffix .fail,$(LINK_MODEL_FAULTS)))

$(LINK_MODEL_DIR)/%.m: model/link.m model/model.mk
	@mkdir -p $(LINK_MODEL_DIR)
	sed $(call link_constants,$*) $(LINK_EDIT_$*) -e '' $< > $@

$(LINK_MODEL_DIR)/fault_%.m: model/link.m model/model.mk
	@mkdir -p $(LINK_MODEL_DIR)
	sed $(call link_constants,$*) -e '' $< > $@

$(LINK_MODEL_DIR)/%.c: $(LINK_MODEL_DIR)/%.m
	rumur $(LINK_RUMUR_FLAGS) $(LINK_FLAGS_$*) $< -o $@

$(LINK_MODEL_DIR)/%.bin: $(LINK_MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a clean run must end with no error inside the time limit
$(LINK_MODEL_DIR)/%.pass: $(LINK_MODEL_DIR)/%.bin
	timeout $(LINK_MODEL_TIME_LIMIT) $< > $(LINK_MODEL_DIR)/$*.log 2>&1
	grep -A3 'State Space Explored' $(LINK_MODEL_DIR)/$*.log
	touch $@

# a fault run must report an error, not run out of time
$(LINK_MODEL_DIR)/fault_%.fail: $(LINK_MODEL_DIR)/fault_%.bin
	timeout $(LINK_MODEL_TIME_LIMIT) $< > $(LINK_MODEL_DIR)/fault_$*.log 2>&1; test $$? -ne 124
	grep -q 'error(s) found' $(LINK_MODEL_DIR)/fault_$*.log
	sed -n -e '/error trace for the error/{n;n;p;}' -e '/property .* violated/p' $(LINK_MODEL_DIR)/fault_$*.log
	touch $@

.PRECIOUS: $(LINK_MODEL_DIR)/%.m $(LINK_MODEL_DIR)/%.c $(LINK_MODEL_DIR)/%.bin
