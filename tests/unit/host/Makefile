ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/host
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL := $(ROOT)/rtl

COMMON := $(RTL)/tmu_pkg.sv $(RTL)/tmu_sync.sv $(RTL)/tmu_clock_gate.sv \
  $(RTL)/tmu_regfile_64x64.sv $(RTL)/tmu_sram_256x128.sv \
  $(RTL)/macros/fakeregfile_64x64.sv $(RTL)/macros/fakeram_256x128.sv

SOURCES_ingest := $(RTL)/tmu_ingest.sv
SOURCES_counters := $(RTL)/tmu_counters.sv
SOURCES_apb := $(RTL)/tmu_apb.sv $(RTL)/tmu_apb_core.sv

BENCHES := ingest counters apb

VERILATOR_FLAGS := --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN

.PHONY: all $(BENCHES)

all: $(BENCHES)

$(BENCHES): %:
	test -f $(CELLS)
	mkdir -p $(BUILD)/$@
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$@ --top-module tb_$@ \
	  $(COMMON) $(SOURCES_$@) -v $(CELLS) tb_$@.sv
	$(BUILD)/$@/Vtb_$@ | tee $(BUILD)/$@/run.log
	grep -q "^PASS tb_$@" $(BUILD)/$@/run.log
