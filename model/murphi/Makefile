HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
OUT ?= $(abspath $(HERE)../../build/murphi)

RUMUR ?= rumur
THREADS ?= 2
RUMUR_FLAGS ?= --threads $(THREADS) --deadlock-detection off
CC ?= cc
CFLAGS = -std=c11 -O2 -mcx16
TIMEOUT ?= 300

# a run that times out, crashes or ends without the pass line fails the target
define run_model
timeout $(TIMEOUT) $(OUT)/$(1) > $(OUT)/$(1).log 2>&1 || { tail -n 60 $(OUT)/$(1).log; exit 1; }
grep -q "No error found" $(OUT)/$(1).log
grep -E "states, .* rules fired" $(OUT)/$(1).log
endef

.PHONY: all messages
.PRECIOUS: $(OUT)/%.c

all: messages bank crossing

messages: $(OUT)/matching
	$(call run_model,matching)

$(OUT):
	mkdir -p $@

$(OUT)/%.c: $(HERE)%.m | $(OUT)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

-include bank.mk
-include crossing.mk
