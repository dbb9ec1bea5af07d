ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/bank/unit
RTL := $(ROOT)/rtl
JOBS ?= 3

CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_FLAGS := --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -v $(CELLS)

SOURCES := $(RTL)/tmu_pkg.sv $(RTL)/tmu_clock_gate.sv $(RTL)/tmu_sram_256x128.sv $(RTL)/tmu_sram_256x34.sv \
  $(RTL)/macros/fakeram_256x128.sv $(RTL)/macros/fakeram7_256x34.sv $(RTL)/tmu_bank_links.sv $(RTL)/tmu_bank.sv

.PHONY: all run faults clean

all: run faults

$(BUILD)/tb_bank: $(SOURCES) tb_bank.sv
	verilator $(VERILATOR_FLAGS) --top-module tb_bank -Mdir $(BUILD) -o tb_bank $^

run: $(BUILD)/tb_bank
	$(BUILD)/tb_bank | tee $(BUILD)/run.log
	grep -q "^PASS" $(BUILD)/run.log

# a reference that takes the newest match instead of the oldest must fail
faults: $(BUILD)/tb_bank
	! $(BUILD)/tb_bank +fault_order > $(BUILD)/fault_order.log 2>&1
	grep -q "reference" $(BUILD)/fault_order.log
	@echo "the fault run failed as it should"

clean:
	rm -rf $(BUILD)
