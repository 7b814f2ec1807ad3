ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/slice_control
SEED ?= 1
TEST ?=
JOBS ?= 2

COMMON := $(ROOT)/rtl/common/erc_pkg.sv \
          $(ROOT)/rtl/common/erc_clock_gate.sv \
          $(ROOT)/rtl/common/erc_reset_sync.sv \
          $(ROOT)/rtl/common/erc_sram.sv
MODELS := $(ROOT)/tb/models/fakeram_256x128.sv \
          $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv
SLICE := $(filter-out %/erc_dequant_lane.sv,$(wildcard $(ROOT)/rtl/slice/*.sv))
REAL_LANE := $(ROOT)/rtl/slice/erc_dequant_lane.sv
STUB_LANE := stub/erc_dequant_lane.sv

# The bench's lane count follows the package.
LANES := $(shell sed -n 's/.*localparam int LANES = \([0-9]*\);.*/\1/p' $(ROOT)/rtl/common/erc_pkg.sv)
ifeq ($(LANES),)
$(error LANES not found in rtl/common/erc_pkg.sv)
endif

VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) --top-module erc_slice --public-flat-rw \
                   -Wno-fatal -Wno-lint -Wno-style -O2 --x-assign unique --x-initial unique \
                   -CFLAGS -O1 -CFLAGS -DBENCH_LANES=$(LANES)

.PHONY: all test test_stub test_real test_install test_xcheck lint synth clean

all: test

test: test_install test_xcheck test_stub test_real

$(BUILD)/install/Verc_slice_install: tb_install.cpp $(COMMON) $(MODELS) $(ROOT)/rtl/slice/erc_slice_install.sv
	mkdir -p $(BUILD)/install
	verilator $(VERILATOR_FLAGS:erc_slice=erc_slice_install) --Mdir $(BUILD)/install -o Verc_slice_install \
	  $(COMMON) $(MODELS) $(ROOT)/rtl/slice/erc_slice_install.sv tb_install.cpp

test_install: $(BUILD)/install/Verc_slice_install
	$<

$(BUILD)/stub/Verc_slice: tb_slice.cpp $(COMMON) $(MODELS) $(SLICE) $(STUB_LANE)
	mkdir -p $(BUILD)/stub
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/stub -o Verc_slice \
	  $(COMMON) $(MODELS) $(SLICE) $(STUB_LANE) tb_slice.cpp

$(BUILD)/real/Verc_slice: tb_slice.cpp $(COMMON) $(MODELS) $(SLICE) $(REAL_LANE)
	mkdir -p $(BUILD)/real
	verilator $(VERILATOR_FLAGS) -CFLAGS -DREAL_LANE --Mdir $(BUILD)/real -o Verc_slice \
	  $(COMMON) $(MODELS) $(SLICE) $(REAL_LANE) tb_slice.cpp

test_stub: $(BUILD)/stub/Verc_slice
	$< +seed=$(SEED) $(if $(TEST),+test=$(TEST)) +verilator+seed+$(SEED) +verilator+rand+reset+2

test_real: $(BUILD)/real/Verc_slice
	$< +seed=$(SEED) $(if $(TEST),+test=$(TEST)) +verilator+seed+$(SEED) +verilator+rand+reset+2

CONTROL := $(filter-out %/erc_slice.sv %/erc_dequant_lane.sv %/erc_slice_datapath.sv %/erc_slice_rotator.sv \
             %/erc_slice_row_queue.sv %/erc_slice_element_select.sv %/erc_slice_response.sv,$(SLICE))

test_xcheck:
	mkdir -p $(BUILD)/xcheck
	iverilog -g2012 -o $(BUILD)/xcheck/tb.vvp -s tb_control_xcheck $(COMMON) $(MODELS) $(CONTROL) tb_control_xcheck.sv
	vvp -n $(BUILD)/xcheck/tb.vvp | tee $(BUILD)/xcheck/run.log
	grep -q '^PASSED' $(BUILD)/xcheck/run.log

lint:
	verilator --lint-only -Wall --top-module erc_slice lint.vlt $(COMMON) $(MODELS) $(SLICE) $(REAL_LANE)

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(ASAP7_LIB)/fakeram_256x128.lib

synth:
	mkdir -p $(BUILD)
	yosys -l $(BUILD)/synth.log -p '$(foreach lib,$(CELL_LIBS),read_liberty -lib $(lib);) read_slang $(COMMON) $(SLICE) $(REAL_LANE) --top erc_slice; hierarchy -check -top erc_slice; synth -top erc_slice; stat' > /dev/null
	grep -A60 "=== design hierarchy ===" $(BUILD)/synth.log | head -80

clean:
	rm -rf $(BUILD)/stub $(BUILD)/real
