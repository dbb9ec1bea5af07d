CROSSING_TIMEOUT ?= 3600

.PHONY: crossing

# the header and token fifos, the dma command fifo, and the handshake without
# the run permit, which must fail
crossing: TIMEOUT = $(CROSSING_TIMEOUT)
crossing: $(OUT)/crossing_clear $(OUT)/crossing_clear_dma $(OUT)/crossing_clear_released
	$(call run_model,crossing_clear)
	$(call run_model,crossing_clear_dma)
	timeout $(CROSSING_TIMEOUT) $(OUT)/crossing_clear_released > $(OUT)/crossing_clear_released.log 2>&1 || true
	grep -q 'invariant "pkt port low while the core logic is in reset" failed' $(OUT)/crossing_clear_released.log
	grep -E "states, .* rules fired" $(OUT)/crossing_clear_released.log

$(OUT)/crossing_clear_dma.m: $(HERE)crossing_clear.m | $(OUT)
	sed -e 's/^  SLAVE_WRITES: true;/  SLAVE_WRITES: false;/' $< > $@
	grep -q "SLAVE_WRITES: false" $@

$(OUT)/crossing_clear_released.m: $(HERE)crossing_clear.m | $(OUT)
	sed -e 's/^  MACHINE: 2;/  MACHINE: 0;/' -e 's/^  PORT_LOW_EDGES: 4;/  PORT_LOW_EDGES: 16;/' $< > $@
	grep -q "MACHINE: 0" $@

$(OUT)/crossing_clear_dma.c: $(OUT)/crossing_clear_dma.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(OUT)/crossing_clear_released.c: $(OUT)/crossing_clear_released.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<
