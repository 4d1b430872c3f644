# lookup pipeline model, run outside CI with rumur

PIPELINE_MODEL_DIR := build/model/pipeline
PIPELINE_MODEL_THREADS := 4
PIPELINE_MODEL_TIME_LIMIT := 300
PIPELINE_RUMUR_FLAGS := --threads $(PIPELINE_MODEL_THREADS) --pack-state off --deadlock-detection off

# every fault must fail the property it guards
PIPELINE_MODEL_FAULTS := no_l3_compare victim_ignores_syndrome one_idle_cycle unlatched_slot \
  late_wake_arm walk_before_drain present_ignores_syndrome no_flight_margin drop_for_demand_only \
  speculative_blocks_demand
PIPELINE_SET_no_l3_compare := FAULT_NO_L3_COMPARE
PIPELINE_SET_victim_ignores_syndrome := FAULT_VICTIM_IGNORES_SYNDROME
PIPELINE_SET_one_idle_cycle := FAULT_ONE_IDLE_CYCLE
PIPELINE_SET_unlatched_slot := FAULT_UNLATCHED_SLOT
PIPELINE_SET_late_wake_arm := FAULT_LATE_WAKE_ARM
PIPELINE_SET_walk_before_drain := FAULT_WALK_BEFORE_DRAIN
PIPELINE_SET_present_ignores_syndrome := FAULT_PRESENT_IGNORES_SYNDROME
PIPELINE_SET_no_flight_margin := FAULT_NO_FLIGHT_MARGIN
PIPELINE_SET_drop_for_demand_only := FAULT_DROP_FOR_DEMAND_ONLY
PIPELINE_SET_speculative_blocks_demand := FAULT_SPECULATIVE_BLOCKS_DEMAND
PIPELINE_EXPECT_no_l3_compare := a covered line is never fetched again
PIPELINE_EXPECT_victim_ignores_syndrome := a line is never in two ways
PIPELINE_EXPECT_one_idle_cycle := no lookup reads a tag word older than a completed write
PIPELINE_EXPECT_unlatched_slot := a hit returns the data of its own line
PIPELINE_EXPECT_late_wake_arm := served once traffic stops
PIPELINE_EXPECT_walk_before_drain := an invalidate leaves no older line behind
PIPELINE_EXPECT_present_ignores_syndrome := served once traffic stops
PIPELINE_EXPECT_no_flight_margin := the in-flight table never overflows
PIPELINE_EXPECT_drop_for_demand_only := served once traffic stops
PIPELINE_EXPECT_speculative_blocks_demand := served once traffic stops

.PHONY: model model-faults model-pipeline model-pipeline-faults

model: model-pipeline

model-faults: model-pipeline-faults

model-pipeline: $(PIPELINE_MODEL_DIR)/pipeline.pass

model-pipeline-faults: $(addprefix $(PIPELINE_MODEL_DIR)/fault_,$(addsuffix .fail,$(PIPELINE_MODEL_FAULTS)))

$(PIPELINE_MODEL_DIR)/pipeline.m: model/pipeline.m model/pipeline.mk
	@mkdir -p $(PIPELINE_MODEL_DIR)
	cp $< $@

$(PIPELINE_MODEL_DIR)/fault_%.m: model/pipeline.m model/pipeline.mk
	@mkdir -p $(PIPELINE_MODEL_DIR)
	sed 's/^\(  $(PIPELINE_SET_$*):\) 0;/\1 1;/' $< > $@
	grep -q '^  $(PIPELINE_SET_$*): 1;' $@

$(PIPELINE_MODEL_DIR)/%.c: $(PIPELINE_MODEL_DIR)/%.m
	rumur $(PIPELINE_RUMUR_FLAGS) $< -o $@

$(PIPELINE_MODEL_DIR)/%.bin: $(PIPELINE_MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the clean run must end with no error inside the time limit
$(PIPELINE_MODEL_DIR)/pipeline.pass: $(PIPELINE_MODEL_DIR)/pipeline.bin
	timeout $(PIPELINE_MODEL_TIME_LIMIT) $< > $(PIPELINE_MODEL_DIR)/pipeline.log 2>&1
	grep -q 'No error found' $(PIPELINE_MODEL_DIR)/pipeline.log
	grep -A3 'State Space Explored' $(PIPELINE_MODEL_DIR)/pipeline.log
	touch $@

# a fault run must fail its own property, not run out of time
$(PIPELINE_MODEL_DIR)/fault_%.fail: $(PIPELINE_MODEL_DIR)/fault_%.bin
	timeout $(PIPELINE_MODEL_TIME_LIMIT) $< > $(PIPELINE_MODEL_DIR)/fault_$*.log 2>&1; test $$? -eq 1
	grep -q 'error(s) found' $(PIPELINE_MODEL_DIR)/fault_$*.log
	grep -A2 'error trace for the error' $(PIPELINE_MODEL_DIR)/fault_$*.log | tail -1 | grep '$(PIPELINE_EXPECT_$*)'
	touch $@

.PRECIOUS: $(PIPELINE_MODEL_DIR)/%.m $(PIPELINE_MODEL_DIR)/%.c $(PIPELINE_MODEL_DIR)/%.bin
