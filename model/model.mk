# ORDERING MODELS

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_NAMES := erm_network erm_lane
MODEL_PASS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

.PHONY: model model-variant

model: $(MODEL_PASS)

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin): $(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only with exit status 0, no error and the final state count,
# which the verifier prints only after it has explored every state.
$(MODEL_PASS): $(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -60 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | grep 'states,'
	grep 'cover' $(MODEL_BUILD)/$*.log
	touch $@

# LANE WITHOUT THE DISTANCE-3 BYPASS

# The variant must fail, on the word read while it is written.
model-variant: model/erm_lane.m
	mkdir -p $(MODEL_BUILD)
	sed 's/FORWARD_D3: true;/FORWARD_D3: false;/' $< > $(MODEL_BUILD)/erm_lane_no_d3.m
	grep -q 'FORWARD_D3: false;' $(MODEL_BUILD)/erm_lane_no_d3.m
	$(RUMUR) --quiet --threads 1 --output $(MODEL_BUILD)/erm_lane_no_d3.c $(MODEL_BUILD)/erm_lane_no_d3.m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/erm_lane_no_d3.bin $(MODEL_BUILD)/erm_lane_no_d3.c -lpthread
	timeout $(MODEL_TIMEOUT) ./$(MODEL_BUILD)/erm_lane_no_d3.bin > $(MODEL_BUILD)/erm_lane_no_d3.log 2>&1; test $$? -eq 1
	grep 'read of undefined value in source' $(MODEL_BUILD)/erm_lane_no_d3.log
	grep '^Rule' $(MODEL_BUILD)/erm_lane_no_d3.log
