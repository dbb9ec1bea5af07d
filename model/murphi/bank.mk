BANK_RUMUR_FLAGS ?= --threads $(THREADS) --deadlock-detection stuttering

.PHONY: bank

# the second run takes two entries per store and one write buffer slot, and
# lets rsp_ready fall
bank: $(OUT)/bank_pipeline $(OUT)/bank_pipeline_stall
	$(call run_model,bank_pipeline)
	$(call run_model,bank_pipeline_stall)

$(OUT)/bank_pipeline_stall.m: $(HERE)bank_pipeline.m | $(OUT)
	sed -e 's/^  ENTRIES: 3;/  ENTRIES: 2;/' -e 's/^  BUFFER_SLOTS: 2;/  BUFFER_SLOTS: 1;/' \
	  -e 's/^  RESPONSE_STALLS: false;/  RESPONSE_STALLS: true;/' $< > $@
	grep -q "RESPONSE_STALLS: true" $@
	grep -q "BUFFER_SLOTS: 1" $@

$(OUT)/bank_pipeline.c: $(HERE)bank_pipeline.m | $(OUT)
	$(RUMUR) $(BANK_RUMUR_FLAGS) --output $@ $<

$(OUT)/bank_pipeline_stall.c: $(OUT)/bank_pipeline_stall.m
	$(RUMUR) $(BANK_RUMUR_FLAGS) --output $@ $<
