ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/core
RTL := $(ROOT)/rtl
JOBS ?= 2

CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

VERILATOR_FLAGS := --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -v $(CELLS)

DISPATCH_SOURCES := $(RTL)/tmu_pkg.sv $(RTL)/tmu_clock_gate.sv $(RTL)/tmu_request_queue.sv $(RTL)/tmu_dispatch.sv
COLLECT_SOURCES := $(RTL)/tmu_pkg.sv $(RTL)/tmu_clock_gate.sv $(RTL)/tmu_collect.sv
CORE_PATH_SOURCES := $(RTL)/tmu_pkg.sv $(RTL)/tmu_clock_gate.sv $(RTL)/tmu_request_queue.sv $(RTL)/tmu_dispatch.sv \
  $(RTL)/tmu_collect.sv tb_bank_model.sv
CORE_BANKS_SOURCES := $(RTL)/tmu_pkg.sv $(RTL)/tmu_clock_gate.sv $(RTL)/tmu_sram_256x128.sv $(RTL)/tmu_sram_256x34.sv \
  $(RTL)/macros/fakeram_256x128.sv $(RTL)/macros/fakeram7_256x34.sv $(RTL)/tmu_bank_links.sv $(RTL)/tmu_bank.sv \
  $(RTL)/tmu_request_queue.sv $(RTL)/tmu_dispatch.sv $(RTL)/tmu_collect.sv

.PHONY: all run faults sizes clean

all: run faults sizes

$(BUILD)/dispatch/tb_dispatch: $(DISPATCH_SOURCES) tb_dispatch.sv
	verilator $(VERILATOR_FLAGS) --top-module tb_dispatch -Mdir $(BUILD)/dispatch -o tb_dispatch $^

$(BUILD)/collect/tb_collect: $(COLLECT_SOURCES) tb_collect.sv
	verilator $(VERILATOR_FLAGS) --top-module tb_collect -Mdir $(BUILD)/collect -o tb_collect $^

$(BUILD)/core_path/tb_core_path: $(CORE_PATH_SOURCES) tb_core_path.sv
	verilator $(VERILATOR_FLAGS) --top-module tb_core_path -Mdir $(BUILD)/core_path -o tb_core_path $^

$(BUILD)/core_banks/tb_core_banks: $(CORE_BANKS_SOURCES) tb_core_banks.sv
	verilator $(VERILATOR_FLAGS) --top-module tb_core_banks -Mdir $(BUILD)/core_banks -o tb_core_banks $^

run: $(BUILD)/dispatch/tb_dispatch $(BUILD)/collect/tb_collect $(BUILD)/core_path/tb_core_path \
  $(BUILD)/core_banks/tb_core_banks
	$(BUILD)/dispatch/tb_dispatch
	$(BUILD)/collect/tb_collect
	$(BUILD)/core_path/tb_core_path
	$(BUILD)/core_banks/tb_core_banks

# each run breaks the design on purpose and must fail
faults: $(BUILD)/dispatch/tb_dispatch $(BUILD)/collect/tb_collect $(BUILD)/core_path/tb_core_path
	! $(BUILD)/dispatch/tb_dispatch +fault_first > $(BUILD)/fault_first.log 2>&1
	grep -q "reached its bank" $(BUILD)/fault_first.log
	! $(BUILD)/dispatch/tb_dispatch +fault_turn > $(BUILD)/fault_turn.log 2>&1
	grep -q "does not alternate" $(BUILD)/fault_turn.log
	! $(BUILD)/dispatch/tb_dispatch +fault_hold > $(BUILD)/fault_hold.log 2>&1
	grep -q "again" $(BUILD)/fault_hold.log
	! $(BUILD)/dispatch/tb_dispatch +fault_stall > $(BUILD)/fault_stall.log 2>&1
	grep -q "stalled bank offered its held bucket" $(BUILD)/fault_stall.log
	! $(BUILD)/collect/tb_collect +fault_priority > $(BUILD)/fault_collect.log 2>&1
	grep -q "Assertion failed" $(BUILD)/fault_collect.log
	! $(BUILD)/core_path/tb_core_path +fault_priority +verilator+error+limit+100 > $(BUILD)/fault_core_path.log 2>&1
	grep -q "latency is not 8" $(BUILD)/fault_core_path.log
	@echo "every fault run failed as it should"

# the same benches at every allowed bank count, from a copy of the package
SIZES := 3 4 5

$(BUILD)/banks%/tmu_pkg.sv: $(RTL)/tmu_pkg.sv
	mkdir -p $(dir $@)
	sed 's/localparam int NUM_BANKS = [0-9]*;/localparam int NUM_BANKS = $*;/' $< > $@
	grep -q "NUM_BANKS = $*;" $@

$(BUILD)/banks%/tb_dispatch: $(BUILD)/banks%/tmu_pkg.sv $(filter-out $(RTL)/tmu_pkg.sv,$(DISPATCH_SOURCES)) tb_dispatch.sv
	verilator $(VERILATOR_FLAGS) --top-module tb_dispatch -Mdir $(BUILD)/banks$*/dispatch -o ../tb_dispatch $^

$(BUILD)/banks%/tb_collect: $(BUILD)/banks%/tmu_pkg.sv $(filter-out $(RTL)/tmu_pkg.sv,$(COLLECT_SOURCES)) tb_collect.sv
	verilator $(VERILATOR_FLAGS) --top-module tb_collect -Mdir $(BUILD)/banks$*/collect -o ../tb_collect $^

$(BUILD)/banks%/tb_core_path: $(BUILD)/banks%/tmu_pkg.sv $(filter-out $(RTL)/tmu_pkg.sv,$(CORE_PATH_SOURCES)) tb_core_path.sv
	verilator $(VERILATOR_FLAGS) --top-module tb_core_path -Mdir $(BUILD)/banks$*/core_path -o ../tb_core_path $^

sizes: $(foreach n,$(SIZES),$(BUILD)/banks$(n)/tb_dispatch $(BUILD)/banks$(n)/tb_collect $(BUILD)/banks$(n)/tb_core_path)
	for n in $(SIZES); do \
	  $(BUILD)/banks$$n/tb_dispatch && $(BUILD)/banks$$n/tb_collect && $(BUILD)/banks$$n/tb_core_path || exit 1; \
	done

clean:
	rm -rf $(BUILD)/dispatch $(BUILD)/collect $(BUILD)/core_path $(BUILD)/core_banks $(BUILD)/banks*
