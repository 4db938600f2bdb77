# Protocol models

RUMUR ?= rumur
CC ?= cc
CFLAGS = -O2 -mcx16 -pthread
THREADS ?= 4
BUILD ?= ../build/model
FAULT_DIR ?= ../tests/cases/model_faults

# Idle fields are undefined by the models themselves (rumur has no option for it)
RUMURFLAGS = --threads $(THREADS) --deadlock-detection stuck

MODELS = message checker
FAULTS = $(basename $(notdir $(wildcard $(FAULT_DIR)/*.patch)))

.PHONY: all faults liveness clean $(MODELS) $(FAULTS:%=fault-%)

all: $(MODELS)

# Run one model (rumur counts a cover point never reached as an error)
$(MODELS):
	@mkdir -p $(BUILD)
	@echo "model $@: generating the verifier"
	$(RUMUR) $(RUMURFLAGS) --output $(BUILD)/$@.c $@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c
	@echo "model $@: running, log in $(BUILD)/$@.log"
	@status=0; $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -v '^[[:space:]]*thread' $(BUILD)/$@.log | grep -A2 'error trace for' | tail -n 1; \
	grep -v '^[[:space:]]*thread' $(BUILD)/$@.log | grep -E 'No error found|error\(s\) found|states,|cover'; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
		echo "model $@: FAIL"; exit 1; \
	fi; \
	echo "model $@: pass"

# Liveness of the message model, at two transactions because the check is slow
liveness:
	@mkdir -p $(BUILD)
	sed -e 's/^  TX_COUNT: 3;/  TX_COUNT: 2;/' message.m > $(BUILD)/message_liveness.m
	echo 'liveness "every transaction retires" AllDone();' >> $(BUILD)/message_liveness.m
	$(RUMUR) $(RUMURFLAGS) --output $(BUILD)/message_liveness.c $(BUILD)/message_liveness.m
	$(CC) $(CFLAGS) -o $(BUILD)/message_liveness $(BUILD)/message_liveness.c
	@status=0; $(BUILD)/message_liveness > $(BUILD)/message_liveness.log 2>&1 || status=$$?; \
	grep -v '^[[:space:]]*thread' $(BUILD)/message_liveness.log | grep -A2 'error trace for' | tail -n 1; \
	grep -v '^[[:space:]]*thread' $(BUILD)/message_liveness.log | grep -E 'No error found|error\(s\) found|states,'; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/message_liveness.log; then \
		echo "model message liveness: FAIL"; exit 1; \
	fi; \
	echo "model message liveness: pass"

# Every planted fault must be caught, with the error its patch names
faults: $(FAULTS:%=fault-%)

$(FAULTS:%=fault-%): fault-%:
	@dir=$(BUILD)/faults/$*; model=$(firstword $(subst _, ,$*)); \
	expected=$$(sed -n 's/^Expected: //p' $(FAULT_DIR)/$*.patch); \
	echo "fault $*: patching a copy of $$model.m"; \
	rm -rf $$dir; mkdir -p $$dir/model; cp $(MODELS:%=%.m) $$dir/model/; \
	patch --quiet -p1 -d $$dir < $(FAULT_DIR)/$*.patch || exit 1; \
	$(RUMUR) $(RUMURFLAGS) --quiet --output $$dir/$$model.c $$dir/model/$$model.m || exit 1; \
	$(CC) $(CFLAGS) -o $$dir/$$model $$dir/$$model.c || exit 1; \
	status=0; $$dir/$$model > $$dir/run.log 2>&1 || status=$$?; \
	grep -v '^[[:space:]]*thread' $$dir/run.log | grep -A2 'error trace for' | tail -n 1; \
	if [ $$status -eq 0 ] || ! grep -qF "$$expected" $$dir/run.log; then \
		echo "fault $*: NOT CAUGHT (expected: $$expected)"; exit 1; \
	fi; \
	echo "fault $*: caught"

clean:
	rm -rf $(BUILD)
