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

.PHONY: all run faults $(BENCHES)

all: run faults

run: $(BENCHES)

$(BUILD)/%/Vtb_%: tb_%.sv $(COMMON) $(SOURCES_ingest) $(SOURCES_counters) $(SOURCES_apb)
	test -f $(CELLS)
	mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$* --top-module tb_$* \
	  $(COMMON) $(SOURCES_$*) -v $(CELLS) tb_$*.sv

$(BENCHES): %: $(BUILD)/%/Vtb_%
	$(BUILD)/$@/Vtb_$@ > $(BUILD)/$@/run.log
	grep -E "^(FIGURE|PASS|FAIL|ERROR)" $(BUILD)/$@/run.log
	grep -q "^PASS tb_$@" $(BUILD)/$@/run.log

# each run breaks the design on purpose and must fail
faults: $(BENCHES:%=$(BUILD)/%/Vtb_%)
	! $(BUILD)/ingest/Vtb_ingest +fault_duplicate > $(BUILD)/fault_duplicate.log 2>&1
	grep -q "^ERROR" $(BUILD)/fault_duplicate.log
	! $(BUILD)/counters/Vtb_counters +fault_forward > $(BUILD)/fault_forward.log 2>&1
	grep -q "^ERROR.*host read of" $(BUILD)/fault_forward.log
	! $(BUILD)/apb/Vtb_apb +fault_stale > $(BUILD)/fault_stale.log 2>&1
	grep -q "^ERROR stale access error" $(BUILD)/fault_stale.log
	@echo "every fault run failed as it should"
