MODEL_SOURCE := model/murphi
MODEL_BUILD := $(BUILD)/murphi
MURPHI_THREADS ?= 4

.PHONY: model model-hazards

model: $(MODEL_BUILD)/messages.pass $(MODEL_BUILD)/bank.pass

$(MODEL_BUILD)/%.pass: $(MODEL_SOURCE)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found: apt-get install rumur" >&2; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MURPHI_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	/usr/bin/time -f "$* took %e s" timeout 900 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1
	tail -n 3 $(MODEL_BUILD)/$*.log
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	touch $@

# Each case turns one rule of the design off and must end in its counterexample.
# One thread keeps the search breadth-first, so the trace is the shortest.
HAZARD := MURPHI_THREADS=1 sh $(MODEL_SOURCE)/hazard.sh
BANK_MODEL := $(MODEL_SOURCE)/bank.m
MESSAGE_MODEL := $(MODEL_SOURCE)/messages.m
HAZARD_BUILD := $(MODEL_BUILD)/hazards
off = s/^  $(1): true;/  $(1): false;/

model-hazards:
	@command -v rumur > /dev/null || { echo "rumur not found: apt-get install rumur" >&2; exit 1; }
	$(HAZARD) $(BANK_MODEL) $(HAZARD_BUILD) no_lock_bypass '$(call off,BYPASS_LOCK)' 'victim way is locked'
	$(HAZARD) $(BANK_MODEL) $(HAZARD_BUILD) no_entry_bypass '$(call off,BYPASS_NEW_ENTRY)' 'takes a record that is in use'
	$(HAZARD) $(BANK_MODEL) $(HAZARD_BUILD) no_valid_bypass '$(call off,BYPASS_VALID)' 'lookup misses a line that the bank holds'
	$(HAZARD) $(BANK_MODEL) $(HAZARD_BUILD) no_rank_bypass '$(call off,BYPASS_RANK);s/^  WAYS: 2;/  WAYS: 3;/' 'LRU ranks follow the order of use'
	$(HAZARD) $(BANK_MODEL) $(HAZARD_BUILD) free_at_compare '$(call off,FREE_AT_DATA)' 'fill buffer no longer holds the line'
	$(HAZARD) $(BANK_MODEL) $(HAZARD_BUILD) op_repick '$(call off,OP_HOLD)' 'holds another client than its record'
	$(HAZARD) $(BANK_MODEL) $(HAZARD_BUILD) no_sequencer_gap '$(call off,SEQUENCER_GAP)' 'op grant with no op requested'
	$(HAZARD) $(BANK_MODEL) $(HAZARD_BUILD) late_tag_write '$(call off,TAG_WRITE_EARLY)' 'tag write and tag read at one edge'
	$(HAZARD) $(MESSAGE_MODEL) $(HAZARD_BUILD) retire_on_lock '$(call off,RETIRE_ON_TAG_WRITE)' 'deadlock'
	$(HAZARD) $(MESSAGE_MODEL) $(HAZARD_BUILD) stray_fill_race '$(call off,STRAY_FILL_HELD)' 'beat carries the wrong line'
