BUILD ?= ../build/murphi
CASES ?= ../tests/cases
THREADS ?= 2
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS_MODEL ?= -std=c11 -O2 -mcx16

MODELS := ownership bank_pipe
BAD_CASES := ownership_first_closed bank_pipe_word_match bank_pipe_no_hold

.PHONY: all models bad clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: models bad

models: $(MODELS:%=$(BUILD)/%.pass)
bad: $(BAD_CASES:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

# MODELS
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/% FORCE
	@echo "model $*"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 "^State Space Explored" $(BUILD)/$*.log | tail -1; \
	grep "cover \"" $(BUILD)/$*.log; \
	echo "	$$((end - start)) s wall"; \
	if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$*.log \
	   && ! grep -q "cover .* hit 0 times" $(BUILD)/$*.log; then \
	  echo "	PASS"; touch $@; \
	else \
	  sed -n '/error trace for the error/,+2p' $(BUILD)/$*.log; \
	  echo "	FAIL (exit $$status, log $(BUILD)/$*.log)"; exit 1; \
	fi

# BAD CASES
# A case is a sed script that breaks one rule of a model, with the error that the checker must report on it in a
# line "# expect: TEXT". The checker's threads may each find an error before it stops, and it traces only some of
# them, so every traced error must be the expected one, whatever the count. A case that passes, reports another error or leaves the
# model unchanged fails the target.
$(BUILD)/ownership_first_closed.m: ownership.m
$(BUILD)/bank_pipe_word_match.m: bank_pipe.m
$(BUILD)/bank_pipe_no_hold.m: bank_pipe.m

$(BUILD)/%.m: $(CASES)/%.sed | $(BUILD)
	sed -f $< $(filter %.m,$^) > $@
	! cmp -s $@ $(filter %.m,$^)

$(BUILD)/%.fail: $(BUILD)/% $(CASES)/%.sed FORCE
	@echo "bad case $*"
	@rm -f $@
	@expect=$$(sed -n 's/^# expect: //p' $(CASES)/$*.sed); \
	if [ -z "$$expect" ]; then echo "	FAIL, $(CASES)/$*.sed names no expected error"; exit 1; fi; \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	sed -n '/error trace for the error/{n;n;p}' $(BUILD)/$*.log > $(BUILD)/$*.errors; \
	sed 's/^/	/' $(BUILD)/$*.errors; \
	reported=$$(wc -l < $(BUILD)/$*.errors); others=$$(grep -cvF "$$expect" $(BUILD)/$*.errors); \
	if [ $$status -eq 1 ] && [ $$reported -ge 1 ] && [ $$others -eq 0 ]; then \
	  echo "	$$(sed -n 's/^	\([0-9]*\) error(s) found.*/\1/p' $(BUILD)/$*.log) error(s) found, $$reported traced, each the expected one"; touch $@; \
	else \
	  echo "	FAIL, expected only \"$$expect\" (exit $$status, $$reported reported, $$others other, log $(BUILD)/$*.log)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)

FORCE:
