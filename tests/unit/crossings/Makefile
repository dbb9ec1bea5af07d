ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/crossings
SEEDS ?= 1 2 3 4 5 6 7 8
VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

FIFO_RTL := $(addprefix $(ROOT)/rtl/,tmu_pkg.sv tmu_sync.sv tmu_gray_sync.sv tmu_fifo_clear_master.sv \
  tmu_fifo_clear_slave.sv tmu_regfile_32x46.sv macros/fakeregfile_32x46.sv tmu_hdr_fifo.sv tmu_dma_fifo.sv tmu_token.sv)

KINDS := 0 1 2

.PHONY: all build run faults clean
all: run faults

$(BUILD)/fifo%/sim: $(FIFO_RTL) tb_crossing_fifo.sv
	verilator $(VERILATOR_FLAGS) -GKIND=$* --top-module tb_crossing_fifo -Mdir $(BUILD)/fifo$* -o sim $(FIFO_RTL) tb_crossing_fifo.sv

$(BUILD)/clock_reset/sim: $(ROOT)/rtl/tmu_sync.sv $(ROOT)/rtl/tmu_clock_mux.sv $(ROOT)/rtl/tmu_clock_reset.sv tb_clock_reset.sv
	test -f $(word 1,$(CELLS))
	verilator $(VERILATOR_FLAGS) --top-module tb_clock_reset -Mdir $(BUILD)/clock_reset -o sim $^ $(addprefix -v ,$(CELLS))

$(BUILD)/passthru/sim: $(ROOT)/rtl/tmu_pkg.sv $(ROOT)/rtl/tmu_passthru.sv tb_passthru.sv
	verilator $(VERILATOR_FLAGS) --top-module tb_passthru -Mdir $(BUILD)/passthru -o sim $^

# four-state run under Icarus: control outputs known from the third reset edge
$(BUILD)/xcheck: $(FIFO_RTL) tb_crossing_xcheck.sv
	iverilog -g2012 -o $@ $^

build: $(BUILD)/xcheck $(foreach kind,$(KINDS),$(BUILD)/fifo$(kind)/sim) $(BUILD)/clock_reset/sim $(BUILD)/passthru/sim

# every run prints PASS or FAIL; a missing PASS line fails the target
run: build
	@rm -f $(BUILD)/results.txt
	@for kind in $(KINDS); do \
	  for seed in $(SEEDS); do \
	    for args in "+test=latency" "+test=burst" "+test=resume" "+test=random" "+test=random +ratio" "+test=powerup" "+test=powerup +ratio"; do \
	      $(BUILD)/fifo$$kind/sim +seed=$$seed $$args | grep -E "^(PASS|FAIL)" >> $(BUILD)/results.txt \
	        || echo "FAIL fifo kind $$kind seed $$seed $$args: no result" >> $(BUILD)/results.txt; \
	    done; \
	  done; \
	done
	@for seed in $(SEEDS); do \
	  $(BUILD)/clock_reset/sim +seed=$$seed | grep -E "^(PASS|FAIL)" >> $(BUILD)/results.txt \
	    || echo "FAIL tb_clock_reset seed $$seed: no result" >> $(BUILD)/results.txt; \
	done
	@vvp -n $(BUILD)/xcheck | grep -E "^(PASS|FAIL)" >> $(BUILD)/results.txt || echo "FAIL tb_crossing_xcheck: no result" >> $(BUILD)/results.txt
	@$(BUILD)/passthru/sim | grep -E "^(PASS|FAIL)" >> $(BUILD)/results.txt || echo "FAIL tb_passthru: no result" >> $(BUILD)/results.txt
	@grep -c ^PASS $(BUILD)/results.txt | sed 's/^/passed /'
	@! grep ^FAIL $(BUILD)/results.txt

# each run breaks a fifo on purpose and must fail
faults: build
	@for kind in $(KINDS); do \
	  for fault in fault_clear fault_port; do \
	    $(BUILD)/fifo$$kind/sim +seed=2 +test=random +$$fault | grep -q "^FAIL" \
	      || { echo "fifo kind $$kind passed with +$$fault"; exit 1; }; \
	  done; \
	done
	@vvp -n $(BUILD)/xcheck +fault_unknown | grep -q "^FAIL" || { echo "xcheck passed with an unknown output"; exit 1; }
	@$(BUILD)/clock_reset/sim +seed=1 +fault_phase | grep -q "^FAIL" \
	  || { echo "tb_clock_reset passed with the core reset off the hif edges"; exit 1; }
	@echo "every fault was caught"

clean:
	rm -rf $(BUILD)/fifo* $(BUILD)/clock_reset $(BUILD)/passthru $(BUILD)/results.txt
