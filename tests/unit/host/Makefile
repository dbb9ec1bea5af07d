ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/host
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL := $(ROOT)/rtl

COMMON := $(RTL)/tmu_pkg.sv $(RTL)/tmu_sync.sv $(RTL)/tmu_clock_gate.sv \
  $(RTL)/tmu_regfile_64x64.sv $(RTL)/tmu_sram_256x128.sv $(RTL)/tmu_ingest_below.sv \
  $(RTL)/macros/fakeregfile_64x64.sv $(RTL)/macros/fakeram_256x128.sv

SOURCES_ingest := $(RTL)/tmu_ingest.sv
SOURCES_counters := $(RTL)/tmu_counters.sv
SOURCES_apb := $(RTL)/tmu_apb.sv $(RTL)/tmu_apb_core.sv

BENCHES := ingest counters apb

VERILATOR_FLAGS := --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN

UNGATED := $(BUILD)/ungated

.PHONY: all run faults $(BENCHES)
.SECONDARY:

all: run faults

run: $(BENCHES)

$(BUILD)/%/Vtb: tb_%.sv $(COMMON) $(SOURCES_ingest) $(SOURCES_counters) $(SOURCES_apb)
	test -f $(CELLS)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) -o Vtb --top-module tb_$* \
	  $(COMMON) $(SOURCES_$*) -v $(CELLS) tb_$*.sv

$(BENCHES): %: $(BUILD)/%/Vtb
	$< > $(BUILD)/$@/run.log
	grep -E "^(FIGURE|PASS|FAIL|ERROR)" $(BUILD)/$@/run.log
	grep -q "^PASS tb_$@" $(BUILD)/$@/run.log

# host port readies without the rob_rst_n term
$(UNGATED)/tmu_%.sv: $(RTL)/tmu_%.sv
	mkdir -p $(@D)
	sed 's/ready = hif_rst_n && rob_rst_n/ready = hif_rst_n/' $< > $@
	! cmp -s $< $@

$(UNGATED)/%/Vtb: tb_%.sv $(COMMON) $(UNGATED)/tmu_%.sv
	test -f $(CELLS)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) -o Vtb --top-module tb_$* \
	  $(COMMON) $(UNGATED)/tmu_$*.sv -v $(CELLS) tb_$*.sv

# read stage and insert register on the reorder-buffer reset
STAGE_RESET := $(BUILD)/stage_reset

$(STAGE_RESET)/tmu_ingest.sv: $(RTL)/tmu_ingest.sv
	mkdir -p $(@D)
	sed 's/if (!core_rst_n) begin/if (!rob_rst_n) begin/' $< > $@
	! cmp -s $< $@

$(STAGE_RESET)/Vtb: tb_ingest.sv $(COMMON) $(STAGE_RESET)/tmu_ingest.sv
	test -f $(CELLS)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) -o Vtb --top-module tb_ingest \
	  $(COMMON) $(STAGE_RESET)/tmu_ingest.sv -v $(CELLS) tb_ingest.sv

# the pending table at its former 16 entries
$(BUILD)/small_table/Vtb: tb_counters.sv $(COMMON) $(SOURCES_counters)
	test -f $(CELLS)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -GPENDING=16 --Mdir $(@D) -o Vtb --top-module tb_counters \
	  $(COMMON) $(SOURCES_counters) -v $(CELLS) tb_counters.sv

# each run breaks the design on purpose and must fail
faults: $(BENCHES:%=$(BUILD)/%/Vtb) $(UNGATED)/ingest/Vtb $(UNGATED)/counters/Vtb $(BUILD)/small_table/Vtb \
  $(STAGE_RESET)/Vtb
	! $(BUILD)/ingest/Vtb +fault_duplicate > $(BUILD)/fault_duplicate.log 2>&1
	grep -q "^ERROR" $(BUILD)/fault_duplicate.log
	! $(BUILD)/counters/Vtb +fault_forward > $(BUILD)/fault_forward.log 2>&1
	grep -q "^ERROR.*host read of" $(BUILD)/fault_forward.log
	! $(BUILD)/apb/Vtb +fault_stale > $(BUILD)/fault_stale.log 2>&1
	grep -q "^ERROR stale access error" $(BUILD)/fault_stale.log
	! $(UNGATED)/ingest/Vtb > $(BUILD)/fault_ungated_ingest.log 2>&1
	grep -q "^ERROR.*hif_post_ready high on a hif edge in reset" $(BUILD)/fault_ungated_ingest.log
	! $(UNGATED)/counters/Vtb > $(BUILD)/fault_ungated_counters.log 2>&1
	grep -q "^ERROR.*hif_cnt_req_ready high on a hif edge in reset" $(BUILD)/fault_ungated_counters.log
	! $(BUILD)/small_table/Vtb > $(BUILD)/fault_small_table.log 2>&1
	grep -q "^ERROR random_0.5: tokens waited" $(BUILD)/fault_small_table.log
	! $(STAGE_RESET)/Vtb > $(BUILD)/fault_stage_reset.log 2>&1
	grep -q "^ERROR hif reset behind a wildcard: inserts" $(BUILD)/fault_stage_reset.log
	@echo "every fault run failed as it should"
