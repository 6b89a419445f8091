MODEL_DEEP_DIR := build/model_deep
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_DEEP := fetch_deep_ring
MODEL_DEEP_COVERS := 4

.PHONY: model-deep model-deep-fault

model-deep: $(MODEL_DEEP_DIR)/$(MODEL_DEEP).log

$(MODEL_DEEP_DIR)/%.c: model/murphi_deep/%.m
	@mkdir -p $(MODEL_DEEP_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DEEP_DIR)/%.c: $(MODEL_DEEP_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DEEP_DIR)/%.checker: $(MODEL_DEEP_DIR)/%.c
	cc -O2 -mcx16 -std=gnu11 -o $@ $< -lpthread

# the log is kept only when the checker finds no error within the time limit and
# every cover of the bank and ring cases is reached
$(MODEL_DEEP_DIR)/$(MODEL_DEEP).log: $(MODEL_DEEP_DIR)/$(MODEL_DEEP).checker
	timeout $(MODEL_TIME_LIMIT) $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	grep -q "No error found" $@.part
	@hit=$$(grep -c 'cover ".*" hit [1-9][0-9]* times' $@.part); \
	grep 'cover ".*" hit' $@.part; \
	test "$$hit" -eq $(MODEL_DEEP_COVERS) || { echo "$@: $$hit of $(MODEL_DEEP_COVERS) covers reached"; exit 1; }
	mv $@.part $@
	@grep -A 2 "State Space Explored" $@

# the same ring with the bank of every write taken from its region's base slot;
# passes only when the checker stops on a data error
MODEL_DEEP_FAULT := $(MODEL_DEEP_DIR)/$(MODEL_DEEP)_bank_from_region

$(MODEL_DEEP_FAULT).m: model/murphi_deep/bank_from_region.sed model/murphi_deep/$(MODEL_DEEP).m
	@mkdir -p $(MODEL_DEEP_DIR)
	sed -f $< model/murphi_deep/$(MODEL_DEEP).m > $@.tmp
	@changed=$$(diff model/murphi_deep/$(MODEL_DEEP).m $@.tmp | grep -c '^>'); \
	test "$$changed" -eq 1 || { echo "$@: the edit changed $$changed lines"; exit 1; }
	@mv $@.tmp $@

model-deep-fault: $(MODEL_DEEP_FAULT).checker
	@log=$(MODEL_DEEP_FAULT).log; \
	timeout $(MODEL_TIME_LIMIT) $< > $$log 2>&1; \
	code=$$?; \
	grep -m 1 'Assertion failed' $$log; \
	if [ $$code -ne 124 ] && grep -q -e 'Assertion failed: .*: read finds' -e 'Assertion failed: .*: write over a beat' $$log; then \
	    echo "model-deep-fault: the bank taken from the region gives a counterexample, see $$log"; \
	else \
	    echo "model-deep-fault: no data error on the bank taken from the region, see $$log"; exit 1; \
	fi
