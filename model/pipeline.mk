# lookup pipeline model, run outside CI with rumur

PIPELINE_MODEL_DIR := build/model/pipeline
PIPELINE_MODEL_THREADS := 4
PIPELINE_MODEL_TIME_LIMIT := 300
PIPELINE_RUMUR_FLAGS := --threads $(PIPELINE_MODEL_THREADS) --pack-state off --deadlock-detection off

# every fault must fail the property it guards
PIPELINE_MODEL_FAULTS := no_l3_compare victim_ignores_syndrome one_idle_cycle unlatched_slot \
  late_wake_arm walk_before_drain present_ignores_syndrome no_flight_margin drop_for_demand_only \
  free_at_once no_recent_catch drop_installing
PIPELINE_SET_no_l3_compare := FAULT_NO_L3_COMPARE
PIPELINE_SET_victim_ignores_syndrome := FAULT_VICTIM_IGNORES_SYNDROME
PIPELINE_SET_one_idle_cycle := FAULT_ONE_IDLE_CYCLE
PIPELINE_SET_unlatched_slot := FAULT_UNLATCHED_SLOT
PIPELINE_SET_late_wake_arm := FAULT_LATE_WAKE_ARM
PIPELINE_SET_walk_before_drain := FAULT_WALK_BEFORE_DRAIN
PIPELINE_SET_present_ignores_syndrome := FAULT_PRESENT_IGNORES_SYNDROME
PIPELINE_SET_no_flight_margin := FAULT_NO_FLIGHT_MARGIN
PIPELINE_SET_drop_for_demand_only := FAULT_DROP_FOR_DEMAND_ONLY
PIPELINE_SET_free_at_once := FAULT_FREE_AT_ONCE
PIPELINE_SET_no_recent_catch := FAULT_NO_RECENT_CATCH
PIPELINE_SET_drop_installing := FAULT_DROP_INSTALLING
PIPELINE_EXPECT_no_l3_compare := a covered line is never fetched again
PIPELINE_EXPECT_victim_ignores_syndrome := a line is never in two ways
PIPELINE_EXPECT_one_idle_cycle := no lookup reads a tag word older than a completed write\|a consume report clears only the line it was for
PIPELINE_EXPECT_unlatched_slot := a hit returns the data of its own line
PIPELINE_EXPECT_late_wake_arm := served once traffic stops
PIPELINE_EXPECT_walk_before_drain := an invalidate leaves no older line behind
PIPELINE_EXPECT_present_ignores_syndrome := served once traffic stops
PIPELINE_EXPECT_no_flight_margin := the in-flight table never overflows
PIPELINE_EXPECT_drop_for_demand_only := served once traffic stops
PIPELINE_EXPECT_free_at_once := a consume report clears only the line it was for
PIPELINE_EXPECT_no_recent_catch := a consume report clears only the line it was for
PIPELINE_EXPECT_drop_installing := a covered line is never fetched again

.PHONY: model model-faults model-pipeline model-pipeline-faults model-pipeline-age-outs

model: model-pipeline

model-faults: model-pipeline-faults

model-pipeline: $(PIPELINE_MODEL_DIR)/pipeline.pass

model-pipeline-faults: $(addprefix $(PIPELINE_MODEL_DIR)/fault_,$(addsuffix .fail,$(PIPELINE_MODEL_FAULTS)))

# install marks that age out while their install is still to come; not part of make model
model-pipeline-age-outs: $(PIPELINE_MODEL_DIR)/age_outs.pass

$(PIPELINE_MODEL_DIR)/pipeline.m: model/pipeline.m model/pipeline.mk
	@mkdir -p $(PIPELINE_MODEL_DIR)
	cp $< $@

$(PIPELINE_MODEL_DIR)/age_outs.m: model/pipeline.m model/pipeline.mk
	@mkdir -p $(PIPELINE_MODEL_DIR)
	sed 's/^\(  AGE_OUTS:\) 1;/\1 2;/' $< > $@
	grep -q '^  AGE_OUTS: 2;' $@

$(PIPELINE_MODEL_DIR)/fault_%.m: model/pipeline.m model/pipeline.mk
	@mkdir -p $(PIPELINE_MODEL_DIR)
	sed 's/^\(  $(PIPELINE_SET_$*):\) 0;/\1 1;/' $< > $@
	grep -q '^  $(PIPELINE_SET_$*): 1;' $@

$(PIPELINE_MODEL_DIR)/%.c: $(PIPELINE_MODEL_DIR)/%.m
	rumur $(PIPELINE_RUMUR_FLAGS) $< -o $@

$(PIPELINE_MODEL_DIR)/%.bin: $(PIPELINE_MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a clean run must end with no error inside the time limit
$(PIPELINE_MODEL_DIR)/%.pass: $(PIPELINE_MODEL_DIR)/%.bin
	timeout $(PIPELINE_MODEL_TIME_LIMIT) $< > $(PIPELINE_MODEL_DIR)/$*.log 2>&1
	grep -q 'No error found' $(PIPELINE_MODEL_DIR)/$*.log
	grep -A3 'State Space Explored' $(PIPELINE_MODEL_DIR)/$*.log
	touch $@

# a fault run must fail its own property, not run out of time
$(PIPELINE_MODEL_DIR)/fault_%.fail: $(PIPELINE_MODEL_DIR)/fault_%.bin
	timeout $(PIPELINE_MODEL_TIME_LIMIT) $< > $(PIPELINE_MODEL_DIR)/fault_$*.log 2>&1; test $$? -eq 1
	grep -q 'error(s) found' $(PIPELINE_MODEL_DIR)/fault_$*.log
	grep -A2 'error trace for the error' $(PIPELINE_MODEL_DIR)/fault_$*.log | tail -1 | grep '$(PIPELINE_EXPECT_$*)'
	touch $@

.PRECIOUS: $(PIPELINE_MODEL_DIR)/%.m $(PIPELINE_MODEL_DIR)/%.c $(PIPELINE_MODEL_DIR)/%.bin
