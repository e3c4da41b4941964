# ----------------------------------------------------------------------
# Makefile    Murphi model checks of the link protocol
# ----------------------------------------------------------------------

BUILD   ?= ../build/model
THREADS ?= 4
LIMIT   ?= 300

RUMUR_FLAGS       = --threads $(THREADS) --pack-state off
DEADLOCK_message  = stuck
DEADLOCK_pipeline = stuttering

# Each variant turns off one rule and must give an error trace
VARIANTS = message:HOLD_YOUNGER message:SOURCE_SHARE \
           pipeline:HOLD_YOUNGER pipeline:COUNT_AT_ACCEPT

.PHONY: model counterexamples

model: $(BUILD)/message $(BUILD)/pipeline
	@for name in message pipeline; do \
	  echo "== $$name"; \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 'error trace for\|State Space Explored' $(BUILD)/$$name.log | grep -v '^--'; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$$name.log; then \
	    echo "$$name: FAIL (exit $$status, log $(BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	done

counterexamples: | $(BUILD)
	@for variant in $(VARIANTS); do \
	  name=$${variant%%:*}; \
	  rule=$${variant##*:}; \
	  base=$(BUILD)/$$name-no-$$rule; \
	  echo "== $$name without $$rule"; \
	  sed "s/^\(  $$rule *: \)true;/\1false;/" $$name.m > $$base.m; \
	  grep -q "^  $$rule *: false;" $$base.m || exit 1; \
	  deadlock=$(DEADLOCK_pipeline); \
	  [ $$name = message ] && deadlock=$(DEADLOCK_message); \
	  rumur $(RUMUR_FLAGS) --deadlock-detection $$deadlock --output $$base.c $$base.m || exit 1; \
	  cc -O2 -mcx16 -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(LIMIT) $$base > $$base.log 2>&1; \
	  grep -A2 'error trace for' $$base.log | tail -1; \
	  if ! grep -q 'error trace for' $$base.log; then \
	    echo "$$name without $$rule: no counterexample"; \
	    exit 1; \
	  fi; \
	done

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --deadlock-detection $(DEADLOCK_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
