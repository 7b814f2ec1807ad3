ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/top
SEED ?= 1
SEEDS ?= 1 2 3 4 5
TEST ?= all
JOBS ?= 2

COMMON := $(ROOT)/rtl/common/erc_pkg.sv \
          $(ROOT)/rtl/common/erc_reset_sync.sv \
          $(ROOT)/rtl/common/erc_clock_gate.sv \
          $(ROOT)/rtl/common/erc_sram.sv
MODELS := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv \
          $(ROOT)/tb/models/fakeram_256x128.sv
TOP := $(sort $(wildcard $(ROOT)/rtl/top/*.sv))
SLICE := $(sort $(wildcard $(ROOT)/rtl/slice/*.sv))
BENCH := tb_top_pkg.sv erc_slice.sv tb_memory.sv tb_erc_top.sv
SIM := $(BUILD)/bench/tb_erc_top
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: test seeds lint elab mutants clean

# The bench uses its own behavioural erc_slice, so rtl/slice stays out of this build.
$(SIM): $(COMMON) $(MODELS) $(TOP) $(BENCH)
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --timescale 1ps/1ps \
	  -Mdir $(BUILD)/bench --top-module tb_erc_top -o tb_erc_top \
	  $(ROOT)/rtl/common/erc_pkg.sv tb_top_pkg.sv $(filter-out %/erc_pkg.sv,$(COMMON)) $(MODELS) \
	  erc_slice.sv tb_memory.sv $(TOP) tb_erc_top.sv

test: $(SIM)
	$(SIM) +test=$(TEST) +verilator+seed+$(SEED) +verilator+rand+reset+2 > $(BUILD)/test_$(TEST)_$(SEED).log
	@echo "seed $(SEED): $$(grep -E '^(PASS|FAIL)' $(BUILD)/test_$(TEST)_$(SEED).log)"
	@grep -q "^PASS" $(BUILD)/test_$(TEST)_$(SEED).log

seeds: $(SIM)
	@for seed in $(SEEDS); do $(MAKE) -s test SEED=$$seed || exit 1; done

# Lint and elaboration take the real slices.
lint:
	verilator --lint-only -Wall $(ROOT)/tests/unit/slice/lint.vlt $(COMMON) $(MODELS) $(SLICE) $(TOP) \
	  --top-module erc_top

elab:
	mkdir -p $(BUILD)/elab
	yosys -q -l $(BUILD)/elab/elab.log -p "read_liberty -lib $(LIB_DIR)/fakeram_256x128.lib; \
	  read_liberty -lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top erc_top \
	    $(COMMON) $(SLICE) $(TOP); \
	  hierarchy -check -top erc_top; proc; check -assert; stat -top erc_top"
	@grep -A12 "design hierarchy" $(BUILD)/elab/elab.log

mutants:
	python3 mutants.py --build $(BUILD)/mutants --jobs $(JOBS)

clean:
	rm -rf $(BUILD)/bench $(BUILD)/elab $(BUILD)/mutants
